# ECO on the routed block
# Reads the route stage's database (copied here as 5_3_pre_eco), extracts its parasitics at both corners, and
# repairs slew, capacitance, hold and setup against them: repair_design, then repair_timing with small margins.
# Cells that the repair leaves alone stay where they are (LOCKED through detailed placement); only nets whose pins
# changed or moved lose their wires, and global and detailed routing then run incrementally on them. Writes
# 5_route.odb and 5_route.sdc of this flow variant, from which the final stages run as usual.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_pre_eco.odb 5_3_pre_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics from the layout, read into each corner on its own
define_process_corner -ext_model_index 0 X
proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report { title } {
  puts "eco: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

eco_extract eco_before
eco_report "before repair"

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

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(OBA_ECO_SLEW_MARGIN) -cap_margin 10
repair_timing -hold -hold_margin $::env(OBA_ECO_HOLD_MARGIN) -setup_margin $::env(OBA_ECO_SETUP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(OBA_ECO_SETUP_MARGIN) -verbose

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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

# nets whose pins changed, or whose cells were resized or moved, lose their wires
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $now} {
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
puts "eco: [dict size $dirty] nets to route again, $new_insts new cells"
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

if {[dict size $dirty] > 0} {
  set route_args [list -droute_end_iter $::env(OBA_ECO_ROUTE_END_ITERATION) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  detailed_route {*}$route_args
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
}
filler_placement $::env(FILL_CELLS)
source $::env(OBA_FLOW)/scripts/supplies.tcl
check_placement

eco_extract eco_after
eco_report "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
