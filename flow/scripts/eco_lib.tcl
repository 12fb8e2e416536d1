# ECO on the routed block: what the edit session (flow/scripts/eco.tcl) and the route session
# (flow/scripts/eco_route.tcl) share, sourced by each once its database is loaded

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# parasitics from the layout, read into each corner on its own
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

# The cells around a cell: an index of every cell by 5 um buckets, and the cells within OBA_ECO_CLEAR_RADIUS um of
# a cell's outline.
proc eco_index_cells {block} {
  set dbu [$block getDbUnitsPerMicron]
  set ::eco_radius [expr {round($::env(OBA_ECO_CLEAR_RADIUS) * $dbu)}]
  set ::eco_bucket_size [expr {5 * $dbu}]
  set ::eco_buckets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $::eco_bucket_size}]} {$bx <= [$box xMax] / $::eco_bucket_size} {incr bx} {
      for {set by [expr {[$box yMin] / $::eco_bucket_size}]} {$by <= [$box yMax] / $::eco_bucket_size} {incr by} {
        dict lappend ::eco_buckets $bx,$by $inst
      }
    }
  }
}
proc eco_neighbours {inst} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $::eco_radius}]
  set y0 [expr {[$box yMin] - $::eco_radius}]
  set x1 [expr {[$box xMax] + $::eco_radius}]
  set y1 [expr {[$box yMax] + $::eco_radius}]
  set found [dict create]
  for {set bx [expr {$x0 / $::eco_bucket_size}]} {$bx <= $x1 / $::eco_bucket_size} {incr bx} {
    for {set by [expr {$y0 / $::eco_bucket_size}]} {$by <= $y1 / $::eco_bucket_size} {incr by} {
      if {![dict exists $::eco_buckets $bx,$by]} {
        continue
      }
      foreach other [dict get $::eco_buckets $bx,$by] {
        set obox [$other getBBox]
        if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [dict values $found]
}
# the signal nets of the cells around one cell, as a dict of name and net
proc eco_nets_around {inst} {
  set nets [dict create]
  foreach other [eco_neighbours $inst] {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
proc eco_destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
