# ECO on the routed block
# Reads the route stage's database (copied here as 5_3_pre_eco), extracts its parasitics at both corners, tunes the
# clock arrivals (flow/scripts/eco_clock.tcl), and repairs slew, capacitance, hold and setup against them:
# repair_design, then repair_timing with small margins.
# Cells that the repair leaves alone stay where they are (LOCKED through detailed placement); only nets whose pins
# changed or moved lose their wires, and global routing then runs incrementally on them. Writes 5_4_eco.odb and
# 5_4_eco.sdc, from which flow/scripts/eco_route.tcl routes in detail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_pre_eco.odb 5_3_pre_eco.sdc
source $::env(OBA_FLOW)/scripts/eco_lib.tcl
eco_extract eco_before
eco_report "before repair"

# The markers that the route stage's router left (its report, copied here as 5_3_pre_eco_drc.rpt): the signal nets
# that a marker names, and those of the cells that it names and of their neighbours, lose their wires too (run
# r20's report names only nets and cells: 45,696 net and 759 cell sources), so that the router lays
# them anew rather than pushing on wires that it could not mend in its own passes (runs r18 and r19: seven metal
# spacing markers on M4 unchanged from the router's seventh pass to its twelfth).
proc eco_route_markers {file} {
  if {![file exists $file]} {
    error "eco: no marker report of the route stage at $file"
  }
  set markers {}
  set stream [open $file]
  set marker {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      if {[llength $marker]} {
        lappend markers $marker
      }
      set marker [list type $type sources {} box {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      dict set marker sources [string trim $sources]
    } elseif {[regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      dict set marker box [list $x0 $y0 $x1 $y1 $layer]
    } elseif {[string trim $line] ne ""} {
      close $stream
      error "eco: unread line in $file: $line"
    }
  }
  close $stream
  if {[llength $marker]} {
    lappend markers $marker
  }
  return $markers
}
set markers [eco_route_markers [file join $::env(RESULTS_DIR) 5_3_pre_eco_drc.rpt]]
# The sources are checked against the database before any edit. The report prints the database's names, escapes
# included, so they are split at spaces, not read as a Tcl list.
set marker_sources {}
set unknown {}
foreach marker $markers {
  foreach source [regexp -all -inline {\S+} [dict get $marker sources]] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      if {[$block findNet $name] eq "NULL"} {
        lappend unknown $source
      } else {
        lappend marker_sources $source
      }
    } elseif {[regexp {^inst:(.+)$} $source -> name]} {
      if {[$block findInst $name] eq "NULL"} {
        lappend unknown $source
      } else {
        lappend marker_sources $source
      }
    } else {
      lappend unknown $source
    }
  }
}
if {[llength $unknown]} {
  error "eco: [llength $unknown] sources of the route stage's markers are not in the database, such as\
    [lrange $unknown 0 4]"
}

# each net's pins, and each instance's master and place, before the edits
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# A cell's footprint: the kit draws the SLVT, LVT and RVT flavours of a cell alike but for the implant layers, so
# a change of flavour moves no pin and needs no new wire.
proc eco_footprint { master } {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} stem
  return $stem
}
proc eco_signature { inst } {
  return [list [eco_footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
}
set before_signatures [dict create]
dict for {name entry} $before_insts {
  dict set before_signatures $name [list [eco_footprint [lindex $entry 0]] {*}[lrange $entry 1 end]]
}

remove_fillers
source $::env(OBA_FLOW)/scripts/eco_clock.tcl
eco_clock_tune
global_route -start_incremental
repair_design -slew_margin $::env(OBA_ECO_SLEW_MARGIN) -cap_margin 10
repair_timing -hold -hold_margin $::env(OBA_ECO_HOLD_MARGIN) -setup_margin $::env(OBA_ECO_SETUP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(OBA_ECO_SETUP_MARGIN) -verbose

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_signatures $name] && [lindex [dict get $before_signatures $name] 0] eq
      [eco_footprint [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The flow keeps one site free on each side of every cell from the tree on (CELL_PAD_IN_SITES_DETAIL_PLACEMENT),
# and so does the ECO. In run r13 the router still found no access point on seven flop pins beside new buffers
# (DRT-1231), with this padding and without it; the cause is not yet known.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
source $::env(OBA_FLOW)/scripts/supplies.tcl

# nets whose pins changed, or whose cells were resized or moved, lose their wires (a change of flavour alone keeps
# them)
set dirty [dict create]
set flavours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]
      && [dict get $before_signatures $name] eq [eco_signature $inst]} {
    incr flavours
  }
  if {![dict exists $before_signatures $name] || [dict get $before_signatures $name] ne [eco_signature $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      dict set dirty $name $net
    }
  }
}
set new_insts 0
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    incr new_insts
  }
}
# The router loses the access points of pins beside the edited cells when their neighbours keep their wires
# (DRT-1231 in run r13's ECO, on flop pins beside new buffers, and in run r14 on unfinished wiring with no edit).
# The nets of every cell within OBA_ECO_CLEAR_RADIUS of a new, resized or moved cell lose their wires too.
eco_index_cells $block
set edited 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_signatures $name] || [dict get $before_signatures $name] ne [eco_signature $inst]} {
    set dirty [dict merge $dirty [eco_nets_around $inst]]
    incr edited
  }
}
puts "eco: [dict size $dirty] nets to route again ($new_insts new cells, $edited new, resized or moved cells and\
  the nets of their neighbours within $::env(OBA_ECO_CLEAR_RADIUS) um); $flavours cells changed flavour only"

# The nets of the route stage's markers (a net that the edits above took out is no longer there)
set marker_nets [dict create]
foreach source [lsort -unique $marker_sources] {
  if {[regexp {^net:(.+)$} $source -> name]} {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set marker_nets $name $net
    }
  } elseif {[regexp {^inst:(.+)$} $source -> name]} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set marker_nets [dict merge $marker_nets [eco_nets_around $inst]]
    }
  }
}
puts "eco: [llength $markers] markers left by the route stage; [dict size $marker_nets] nets named by them or around\
  their cells lose their wires too"
set dirty [dict merge $dirty $marker_nets]
eco_destroy_wires $dirty
global_route -end_incremental

# The detailed route runs in a session of its own (flow/scripts/eco_route.tcl), without this session's timing data
# and parasitics: run r13's ECO, with both in one session, peaked at 42 GB, and the route stage's router alone takes
# 42 to 46 GB, on a 47 GB machine. Global routing's guides are kept in the database, and the nets that lost their
# wires are listed for the route session.
set stream [open [file join $::env(RESULTS_DIR) 5_4_eco_nets.txt] w]
foreach name [lsort [dict keys $dirty]] {
  puts $stream $name
}
close $stream
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
