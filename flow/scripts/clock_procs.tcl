# Clock tree procedures shared by the tree step's balance (clock_balance.tcl) and the scan legs' tuning after global
# routing (scan_legs.tcl). Arrivals are read from the path tags of every corner of the session; ::balance_parasitics
# names the estimate that balance_update makes, and ::balance_index numbers the cells and nets that balance_chain adds.

# Parasitics of the changed nets, and arrivals everywhere, which the path iterators below read
proc balance_update {} {
  estimate_parasitics {*}$::balance_parasitics
  sta::worst_slack_cmd max
}

# Late arrival of each clock's rising edge at a pin, in ps: {clock {corner ps}}
proc balance_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

# Arrival of one clock at a pin by corner, or an error where it does not arrive
proc balance_arrival {pin clock} {
  set found [balance_arrivals $pin]
  if {![dict exists $found $clock]} {
    error "clock balance: $clock does not reach [get_full_name $pin]"
  }
  return [dict get $found $clock]
}

proc balance_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean of several {corner ps} dicts, by corner
proc balance_mean_arrival {arrivals} {
  set times {}
  foreach arrival $arrivals {
    dict for {corner time} $arrival {
      dict lappend times $corner $time
    }
  }
  return [dict map {corner values} $times {balance_mean $values}]
}

# Cells in series from a net to a set of loads, placed at one point; returns the cells
proc balance_chain {source loads masters x y} {
  set block [ord::get_db_block]
  set net $source
  set cells {}
  foreach master_name $masters {
    incr ::balance_index
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbal_$::balance_index]
    set output [odb::dbNet_create $block clkbal_net_$::balance_index]
    $output setSigType CLOCK
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    lappend cells $cell
    set net $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $cells
}

# Takes a chain out again and puts its loads back on its source net
proc balance_unchain {cells} {
  set source [[[lindex $cells 0] findITerm A] getNet]
  set last [[[lindex $cells end] findITerm Y] getNet]
  foreach load [$last getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $source
    }
  }
  foreach cell $cells {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

proc balance_format {arrival} {
  set words {}
  dict for {corner time} $arrival {
    lappend words [format "%s %.1f" $corner $time]
  }
  return [join $words ", "]
}

# Per-stage delay of each delay cell by corner, from a chain of its own hung on a clock net for the measurement
proc balance_calibrate {source masters x y} {
  set length 4
  set chains {}
  foreach master $masters {
    dict set chains $master [balance_chain $source {} [lrepeat [expr {$length + 1}] $master] $x $y]
  }
  balance_update
  set clock [get_name [lindex [get_property [balance_pin [[lindex [dict get $chains [lindex $masters 0]] 0] findITerm A]] clocks] 0]]
  set delays {}
  dict for {master cells} $chains {
    set first [balance_arrival [balance_pin [[lindex $cells 0] findITerm A]] $clock]
    set last [balance_arrival [balance_pin [[lindex $cells end] findITerm A]] $clock]
    dict for {corner time} $first {
      dict set delays $master $corner [expr {([dict get $last $corner] - $time) / $length}]
    }
    puts "clock balance: $master [balance_format [dict get $delays $master]] ps a stage"
    balance_unchain $cells
  }
  return $delays
}

# The functional clock behind each controller and the controller's multiplexer input that scan_clk reaches (its scan
# leg): {functional_clock {controller scan_leg}}
proc balance_controllers {} {
  set block [ord::get_db_block]
  set controllers {}
  foreach controller $::env(OBA_CLOCK_CONTROLLERS) {
    set mux [$block findInst $controller.u_mux.u_cell]
    set scan_leg NULL
    set functional_clock ""
    foreach iterm [$mux getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set clocks [get_property [balance_pin $iterm] clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      if {[get_name $clocks] eq "scan_clk"} {
        set scan_leg $iterm
      } else {
        set functional_clock [get_name $clocks]
      }
    }
    if {$scan_leg eq "NULL" || $functional_clock eq ""} {
      error "clock tree: no scan leg or functional clock found at $controller.u_mux.u_cell"
    }
    dict set controllers $functional_clock [list $controller $scan_leg]
  }
  return $controllers
}

# Splits loads ({iterm x y} triples) at the median of the wider side until each part holds at most limit loads.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

proc centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}
