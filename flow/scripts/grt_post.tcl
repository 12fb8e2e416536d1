# After global routing's repairs: margin on the scan enable tree, the scan legs set again, then the supplies of the
# cells that the stage added
#
# The scan enable (the kit AND of test_mode and scan_en) reaches 22,123 scan flops and every design clock gate through
# a buffer tree that the design repairs size to just meet the slew limit on estimated wires; its paths have ample
# slack, so timing repair leaves it alone, and a driver that meets the limit on estimated wires can miss it once
# routed. Each driver in the tree whose loads see more than OBA_SE_SLEW_TARGET ps on global routing's parasitics takes
# the next larger cell of its family, until its loads meet the target or the family has no larger cell, in at most
# eight steps. The target is half the limit, for the gap between global routing's estimate and the routed wires. The
# resized cells are legalized and their nets routed again, as the stage does after its own repairs.

set block [ord::get_db_block]
set target [expr {[info exists ::env(OBA_SE_SLEW_TARGET)] ? $::env(OBA_SE_SLEW_TARGET) : 160}]

proc se_tree_drivers {block} {
  set root [[$block findInst u_scan_enable.u_cell] findITerm Y]
  set drivers [list $root]
  set queue [list [$root getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        lappend drivers $output
        lappend queue [$output getNet]
      }
    }
  }
  return $drivers
}

# worst slew at a driver's loads, in ps
proc se_load_slew {driver} {
  set worst 0.0
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# the next larger cell of a master's family (same function and flavour), or "" at the top
proc se_larger {master} {
  set name [$master getName]
  if {![regexp {^([A-Z0-9]+)x(\d+)(f?)(_ASAP7_75t_\w+)$} $name -> base size fast suffix]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${base}x(\\d+)(f?)${suffix}\$" [$candidate getName] -> other other_fast]} {
        set rank [expr {$other * 2 + ($other_fast eq "f")}]
        if {$rank > $size * 2 + ($fast eq "f") && ($best eq "" || $rank < $best_size)} {
          set best [$candidate getName]
          set best_size $rank
        }
      }
    }
  }
  return $best
}

set drivers [se_tree_drivers $block]
set before [tcl::mathfunc::max {*}[lmap driver $drivers {se_load_slew $driver}]]
global_route -start_incremental
set resized 0
set names {}
for {set round 1} {$round <= 8} {incr round} {
  set changed 0
  foreach driver $drivers {
    set slew [se_load_slew $driver]
    if {$slew <= $target} {
      continue
    }
    set inst [$driver getInst]
    set larger [se_larger [$inst getMaster]]
    if {$larger eq ""} {
      continue
    }
    replace_cell [$inst getName] $larger
    dict set names [$inst getName] $larger
    incr changed
  }
  if {!$changed} {
    break
  }
  incr resized $changed
  estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set after [tcl::mathfunc::max {*}[lmap driver $drivers {se_load_slew $driver}]]
puts [format "Scan enable tree: %d drivers, %d resizes on %d cells, worst load slew %.1f ps before, %.1f ps after\
  (target %.0f ps)" [llength $drivers] $resized [dict size $names] $before $after $target]
foreach driver $drivers {
  set slew [se_load_slew $driver]
  if {$slew > $target} {
    set net [$driver getNet]
    puts [format "Scan enable tree: %s (%s) drives %d pins at %.1f ps" [[$driver getInst] getName] \
      [[[$driver getInst] getMaster] getName] [expr {[llength [$net getITerms]] - 1}] $slew]
  }
}

source $::env(OBA_FLOW)/scripts/scan_legs.tcl
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(OBA_FLOW)/scripts/supplies.tcl
