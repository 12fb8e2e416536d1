# Clock skew tuning on the routed block's extracted parasitics, ahead of the ECO's repair
# The tree step balances the trees and the scan legs on placement estimates. Extracted wires move the arrivals:
# on run r20's routed block one clk_reg branch came 45 ps after the rest (82.7 ps of skew at the slow corner), and
# the scan legs' delay cells left scan_clk's windows 89.0 ps apart in shift. This step moves arrivals by
# threshold-voltage swaps and by taking delay cells out of the scan legs:
#  1. In each functional domain, the leaf drivers whose registers come more than OBA_ECO_SKEW_TARGET before the
#     domain's latest register get a slower threshold voltage (SLVT to LVT to RVT), a step a round, as long as none
#     of their registers becomes the domain's latest. A leaf driver is a buffer, or a design clock gate that drives
#     its flops itself (the tree step leaves gates of up to OBA_SKIP_GATE_FLOPS flops without buffers). The kit
#     draws the three flavours of a cell alike but for the implant layers, so a swap changes no pin, wire or
#     placement.
#  2. In shift, each scan leg's chain of delay cells moves its domain's window: a cell's flavour is changed, or an
#     SLVT cell taken out, one edit at a time, the edit that most narrows the spread of scan_clk's arrivals over all
#     scan flops at the worst corner, while any edit narrows it by more than half a picosecond.
# Arrivals are the latest rising edges per clock and corner, from the path tags (no case analysis is set: each
# functional clock and scan_clk reach the registers through the controllers' multiplexers side by side).
# Every edit is printed; the repair that follows mends the hold and setup that the new arrivals change.

proc eco_clock_arrivals {pin} {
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

proc eco_clock_iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The registers behind the controllers, with their leaf drivers: a list of {leaf functional_clock arrivals scan}
# where arrivals is {clock {corner ps}} and scan is 1 for a scan flop. Clock gates, macros and the controllers' own
# flops are left out, as in the clock report.
proc eco_clock_registers {functional_clocks} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master] || [[$cell getMaster] isBlock] || \
      [lsearch -exact $::env(OBA_CLOCK_CONTROLLERS) [lindex [split [$cell getName] .] 0]] >= 0} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco clock: no driver on the clock net of [$cell getName]"
    }
    set arrivals [eco_clock_arrivals $pin]
    set functional ""
    foreach clock $functional_clocks {
      if {[dict exists $arrivals $clock]} {
        set functional $clock
      }
    }
    if {$functional eq ""} {
      continue
    }
    lappend found [list [[$driver getInst] getName] $functional $arrivals [string match SDF* $master]]
  }
  return $found
}

# Earliest and latest arrival by key and corner: {key {corner {low high}}}
proc eco_clock_windows {registers mode} {
  set windows {}
  foreach register $registers {
    lassign $register leaf functional arrivals scan
    if {$mode eq "func"} {
      set clock $functional
      set keys [list $functional "$functional/$leaf"]
    } else {
      if {!$scan || ![dict exists $arrivals scan_clk]} {
        continue
      }
      set clock scan_clk
      set keys [list scan_clk "scan_clk/$functional"]
    }
    dict for {corner time} [dict get $arrivals $clock] {
      foreach key $keys {
        if {[dict exists $windows $key $corner]} {
          lassign [dict get $windows $key $corner] low high
          dict set windows $key $corner [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
        } else {
          dict set windows $key $corner [list $time $time]
        }
      }
    }
  }
  return $windows
}

proc eco_clock_report {label registers functional_clocks} {
  set func [eco_clock_windows $registers func]
  set shift [eco_clock_windows $registers shift]
  foreach clock $functional_clocks {
    dict for {corner window} [dict get $func $clock] {
      lassign $window low high
      puts [format "eco clock %-6s func  %-3s %-8s insertion %6.1f  skew %5.1f" $label $corner $clock $high \
        [expr {$high - $low}]]
    }
  }
  dict for {corner window} [dict get $shift scan_clk] {
    lassign $window low high
    puts [format "eco clock %-6s shift %-3s scan_clk insertion %6.1f  skew %5.1f" $label $corner $high \
      [expr {$high - $low}]]
  }
}

# The next slower or faster flavour of a master, or "" where there is none
proc eco_clock_flavour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch -exact $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Arrivals are read from the timing graph as it stands, so every edit is followed by an incremental update.
proc eco_clock_swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
  sta::find_timing
}

# Arrival of scan_clk at an instance's output by corner
proc eco_clock_output_arrival {inst clock} {
  set arrivals [eco_clock_arrivals [eco_clock_iterm_pin [$inst getFirstOutput]]]
  if {![dict exists $arrivals $clock]} {
    error "eco clock: $clock does not reach [$inst getName]"
  }
  return [dict get $arrivals $clock]
}

# the spread over all scan flops at the worst corner, with each domain's window moved by offsets {clock {corner ps}}
proc eco_clock_spread {windows functional_clocks corners offsets} {
  set worst 0
  foreach corner $corners {
    set low inf
    set high -inf
    foreach clock $functional_clocks {
      if {![dict exists $windows scan_clk/$clock $corner]} {
        continue
      }
      set shift [expr {[dict exists $offsets $clock $corner] ? [dict get $offsets $clock $corner] : 0.0}]
      lassign [dict get $windows scan_clk/$clock $corner] l h
      set low [expr {min($low, $l + $shift)}]
      set high [expr {max($high, $h + $shift)}]
    }
    set worst [expr {max($worst, $high - $low)}]
  }
  return $worst
}

# leg_edits: the kinds of scan leg edit allowed (a flavour ECO, which routes nothing, leaves out remove)
# leaf_step: 0 leaves the functional domains' leaves as they are and edits only the scan legs
proc eco_clock_tune {{leg_edits {slower faster remove}} {leaf_step 1}} {
  set block [ord::get_db_block]
  set target $::env(OBA_ECO_SKEW_TARGET)
  set functional_clocks {}
  set legs {}
  # Each controller's scan leg and functional clock, found at its multiplexer as the tree step's balancing finds them
  # (flow/scripts/clock_balance.tcl). The lookup is written out again here rather than shared, since that script is
  # an input of the tree step's key and any edit of it builds the trees again.
  foreach controller $::env(OBA_CLOCK_CONTROLLERS) {
    set mux [$block findInst $controller.u_mux.u_cell]
    if {$mux eq "NULL"} {
      error "eco clock: no multiplexer in $controller"
    }
    set scan_input NULL
    set functional ""
    foreach iterm [$mux getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set clocks [get_property [eco_clock_iterm_pin $iterm] clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      if {[get_name $clocks] eq "scan_clk"} {
        set scan_input $iterm
      } else {
        set functional [get_name $clocks]
      }
    }
    if {$scan_input eq "NULL" || $functional eq ""} {
      error "eco clock: no scan leg or functional clock found at $controller.u_mux.u_cell"
    }
    lappend functional_clocks $functional
    # the leg's delay cells, nearest the multiplexer first
    set chain {}
    set net [$scan_input getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbal_* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} {
        break
      }
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict set legs $functional [list $mux $scan_input $chain]
  }

  sta::find_timing
  set registers [eco_clock_registers $functional_clocks]
  eco_clock_report before $registers $functional_clocks

  # 1. leaves of each functional domain
  if {$leaf_step} {
    set swaps 0
    for {set round 1} {$round <= 3} {incr round} {
      set windows [eco_clock_windows $registers func]
      set edits {}
      foreach clock $functional_clocks {
        dict for {key by_corner} $windows {
          if {![string match "$clock/*" $key]} {
            continue
          }
          set leaf [lindex [split $key /] 1]
          set early 0
          dict for {corner window} $by_corner {
            lassign $window low high
            if {$low < [lindex [dict get $windows $clock $corner] 1] - $target} {
              set early 1
            }
          }
          if {$early} {
            lappend edits [list $clock $leaf]
          }
        }
      }
      set done 0
      foreach edit $edits {
        lassign $edit clock leaf
        set inst [$block findInst $leaf]
        set old [[$inst getMaster] getName]
        set new [eco_clock_flavour $old slower]
        if {$new eq "" || ![regexp {^(BUF|ICG)} $old]} {
          puts "eco clock: leaf $leaf ($clock, $old) is early but has no slower flavour"
          continue
        }
        set before [eco_clock_output_arrival $inst $clock]
        eco_clock_swap $inst $new
        set after [eco_clock_output_arrival $inst $clock]
        # kept only if none of its registers becomes the domain's latest
        set keep 1
        dict for {corner window} [dict get $windows "$clock/$leaf"] {
          set moved [expr {[lindex $window 1] + [dict get $after $corner] - [dict get $before $corner]}]
          if {$moved > [lindex [dict get $windows $clock $corner] 1]} {
            set keep 0
          }
        }
        if {!$keep} {
          eco_clock_swap $inst $old
          continue
        }
        set shifts {}
        dict for {corner time} $after {
          lappend shifts [format "%s %+.1f" $corner [expr {$time - [dict get $before $corner]}]]
        }
        puts "eco clock: round $round, leaf $leaf ($clock) $old -> $new ([join $shifts {, }] ps)"
        incr swaps
        incr done
      }
      if {!$done} {
        break
      }
      set registers [eco_clock_registers $functional_clocks]
    }
    puts "eco clock: $swaps leaf swaps"
  }

  # 2. scan legs
  set windows [eco_clock_windows $registers shift]
  set corners [dict keys [dict get $windows scan_clk]]
  set offsets {}
  set spread [eco_clock_spread $windows $functional_clocks $corners $offsets]
  puts [format "eco clock: shift spread %.1f ps at the worst corner before the legs' edits" $spread]
  set edits 0
  for {set step 0} {$step < 64} {incr step} {
    set best {}
    set best_spread $spread
    dict for {clock leg} $legs {
      lassign $leg mux scan_input chain
      if {![llength $chain]} {
        continue
      }
      set input_pin [eco_clock_iterm_pin $scan_input]
      set reference [dict get [eco_clock_arrivals $input_pin] scan_clk]
      set tried {}
      foreach cell $chain {
        set old [[$cell getMaster] getName]
        foreach direction $leg_edits {
          if {"$old $direction" in $tried} {
            continue
          }
          lappend tried "$old $direction"
          if {$direction eq "remove"} {
            if {![string match *_SL $old] || [llength $chain] < 2} {
              continue
            }
            # taking the cell out saves its own stage: input to output
            set in [dict get [eco_clock_arrivals [eco_clock_iterm_pin [$cell findITerm A]]] scan_clk]
            set out [eco_clock_output_arrival $cell scan_clk]
            set change {}
            dict for {corner time} $out {
              dict set change $corner [expr {[dict get $in $corner] - $time}]
            }
          } else {
            set new [eco_clock_flavour $old $direction]
            if {$new eq ""} {
              continue
            }
            eco_clock_swap $cell $new
            set now [dict get [eco_clock_arrivals $input_pin] scan_clk]
            eco_clock_swap $cell $old
            set change {}
            dict for {corner time} $now {
              dict set change $corner [expr {$time - [dict get $reference $corner]}]
            }
          }
          set trial $offsets
          dict for {corner delta} $change {
            set base [expr {[dict exists $offsets $clock $corner] ? [dict get $offsets $clock $corner] : 0.0}]
            dict set trial $clock $corner [expr {$base + $delta}]
          }
          set trial_spread [eco_clock_spread $windows $functional_clocks $corners $trial]
          if {$trial_spread < $best_spread - 0.5} {
            set best [list $clock $cell $direction $trial]
            set best_spread $trial_spread
          }
        }
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best clock cell direction offsets
    set old [[$cell getMaster] getName]
    if {$direction eq "remove"} {
      set input [[$cell findITerm A] getNet]
      set output [[$cell getFirstOutput] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $input
        }
      }
      set name [$cell getName]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      sta::find_timing
      set chain [lsearch -all -inline -not -exact [lindex [dict get $legs $clock] 2] $cell]
      dict set legs $clock [list [lindex [dict get $legs $clock] 0] [lindex [dict get $legs $clock] 1] $chain]
      puts [format "eco clock: scan leg of %s: %s (%s) taken out; spread %.1f ps" $clock $name $old $best_spread]
    } else {
      set new [eco_clock_flavour $old $direction]
      eco_clock_swap $cell $new
      puts [format "eco clock: scan leg of %s: %s %s -> %s; spread %.1f ps" $clock [$cell getName] $old $new \
        $best_spread]
    }
    set spread $best_spread
    incr edits
  }
  puts "eco clock: $edits scan leg edits"

  set registers [eco_clock_registers $functional_clocks]
  eco_clock_report after $registers $functional_clocks
}
