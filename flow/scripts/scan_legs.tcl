# Scan legs set again on global routing's parasitics
#
# In shift, scan_clk reaches each domain's registers through its controller's multiplexer, and the tree step puts
# delay cells on the scan inputs of the domains whose trees are shallower than clk_core's, sized on placement
# estimates to bring each domain's mean arrival to clk_core's (flow/scripts/clock_balance.tcl). Two things move the
# domains apart again: routed wires shorten the deep clk_core tree more than the shallow trees and the legs, and the
# delay cells' delays grow more from the fast to the slow corner than the trees' do, so that no chain of them puts a
# domain's mean at clk_core's at both corners. Here, on global routing's parasitics, each leg's chain is built again
# from the number and flavours of delay cells that make scan_clk's skew over all scan flops in shift smallest at the
# worse corner, then at the other, then with the fewest cells: a domain's registers need only lie within the span of
# the others, not at their mean, which leaves each corner its own room. A leg changes only its own domain's arrivals
# in shift, so each domain's window moves by the change of its chain's delay, which the stage delays measured here
# give. The new chains are kept only where the skew that the routed estimate then gives is narrower than before.
# A leg moves its whole domain in shift, so only paths between domains and from the scan inputs see the change; the
# flow times no scan_clk path into a data pin (the tree step's exception), and what the change leaves short of hold
# is mended with the rest by the ECO on the routed block. This script runs no repair of its own: after cells and
# nets are taken out here, the repairer stops on an inconsistent parasitics state (EST-0104). The new cells join the
# supplies with the stage's others, after this script.

set ::balance_parasitics -global_routing
source $::env(OBA_FLOW)/scripts/clock_procs.tcl
set block [ord::get_db_block]
set ::leg_masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# cells and nets that balance_chain adds are numbered after the tree step's
set ::balance_index 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbal_(\d+)$} [$inst getName] -> number] && $number > $::balance_index} {
    set ::balance_index $number
  }
}
foreach net [$block getNets] {
  if {[regexp {^clkbal_net_(\d+)$} [$net getName] -> number] && $number > $::balance_index} {
    set ::balance_index $number
  }
}

# each controller's functional clock, its multiplexer's scan input and the chain of delay cells ahead of it
# (source side first)
proc leg_find {block} {
  set legs {}
  dict for {functional_clock found} [balance_controllers] {
    lassign $found controller scan_leg
    set chain {}
    set net [$scan_leg getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [lsearch -exact $::leg_masters [[[$driver getInst] getMaster] getName]] < 0 || \
        [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]] != 1} {
        break
      }
      set cell [$driver getInst]
      set chain [linsert $chain 0 $cell]
      set net [[$cell findITerm A] getNet]
    }
    dict set legs $functional_clock [list $controller $scan_leg $chain]
  }
  return $legs
}

# scan_clk's arrivals at each domain's scan flops in shift: {clock {corner {earliest latest}}}
proc leg_windows {legs} {
  set windows {}
  foreach pin [all_registers -clock_pins] {
    set cell [[sta::sta_to_db_pin $pin] getInst]
    if {![string match SDF* [[$cell getMaster] getName]] || \
      [lsearch -exact $::env(OBA_CLOCK_CONTROLLERS) [lindex [split [$cell getName] .] 0]] >= 0} {
      continue
    }
    set arrivals [balance_arrivals $pin]
    if {![dict exists $arrivals scan_clk]} {
      continue
    }
    foreach clock [dict keys $legs] {
      if {![dict exists $arrivals $clock]} {
        continue
      }
      dict for {corner time} [dict get $arrivals scan_clk] {
        if {[dict exists $windows $clock $corner]} {
          lassign [dict get $windows $clock $corner] low high
          dict set windows $clock $corner [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
        } else {
          dict set windows $clock $corner [list $time $time]
        }
      }
    }
  }
  return $windows
}

# scan_clk's skew over all domains by corner, with each domain's window moved by {clock {corner ps}}
proc leg_skews {windows moves} {
  set skews {}
  foreach corner [dict keys [lindex [dict values $windows] 0]] {
    set low inf
    set high -inf
    dict for {clock by_corner} $windows {
      set move [expr {[dict exists $moves $clock $corner] ? [dict get $moves $clock $corner] : 0.0}]
      lassign [dict get $by_corner $corner] earliest latest
      set low [expr {min($low, $earliest + $move)}]
      set high [expr {max($high, $latest + $move)}]
    }
    dict set skews $corner [expr {$high - $low}]
  }
  return $skews
}

# order of two skew sets: the worse corner first, then the sum
proc leg_score {skews} {
  set values [lsort -real -decreasing [dict values $skews]]
  return [list [lindex $values 0] [tcl::mathop::+ {*}$values]]
}

proc leg_better {score best} {
  lassign $score worst sum
  lassign $best best_worst best_sum
  return [expr {$worst < $best_worst - 0.05 || (abs($worst - $best_worst) <= 0.05 && $sum < $best_sum - 0.05)}]
}

# a chain's delay by corner as the stage delays add it up
proc leg_model {masters delays} {
  set total {}
  foreach master $masters {
    dict for {corner time} [dict get $delays $master] {
      dict set total $corner [expr {([dict exists $total $corner] ? [dict get $total $corner] : 0.0) + $time}]
    }
  }
  return $total
}

proc leg_masters_of {cells} {
  return [lmap cell $cells {[$cell getMaster] getName}]
}

proc leg_describe {masters} {
  set words {}
  foreach master $::leg_masters {
    set count [llength [lsearch -all -exact $masters $master]]
    if {$count} {
      lappend words "$count $master"
    }
  }
  return [expr {[llength $words] ? [join $words ", "] : "no cells"}]
}

# moves of every domain's window for a set of chains {clock masters}, against the present chains
proc leg_moves {choice present delays corners} {
  set moves {}
  dict for {clock masters} $choice {
    set new [leg_model $masters $delays]
    set old [leg_model [dict get $present $clock] $delays]
    foreach corner $corners {
      set new_time [expr {[dict exists $new $corner] ? [dict get $new $corner] : 0.0}]
      set old_time [expr {[dict exists $old $corner] ? [dict get $old $corner] : 0.0}]
      dict set moves $clock $corner [expr {$new_time - $old_time}]
    }
  }
  return $moves
}

# rebuilds one leg's chain from masters; returns the new cells
proc leg_rebuild {leg masters} {
  lassign $leg controller scan_leg chain
  if {[llength $chain]} {
    balance_unchain $chain
  }
  if {![llength $masters]} {
    return {}
  }
  lassign [[$scan_leg getInst] getLocation] x y
  return [balance_chain [$scan_leg getNet] [list $scan_leg] $masters $x $y]
}

balance_update
set legs [leg_find $block]
set windows [leg_windows $legs]
set corners [dict keys [lindex [dict values $windows] 0]]
set before [leg_skews $windows {}]
dict for {clock by_corner} $windows {
  lassign [dict get $legs $clock] controller scan_leg chain
  set words {}
  dict for {corner window} $by_corner {
    lappend words [format "%s %.1f to %.1f" $corner {*}$window]
  }
  puts "scan legs: $clock in shift at [join $words {, }] ps, leg of [leg_describe [leg_masters_of $chain]]"
}
puts "scan legs: shift skew before [balance_format $before] ps"

# stage delays on this block: the longest leg's cells take each flavour in turn (a swap moves no pin or wire), and
# its inner stages, from its second cell's input to its last cell's input, give the delay a stage
set longest {}
dict for {clock leg} $legs {
  if {[llength [lindex $leg 2]] > [llength $longest]} {
    set longest [lindex $leg 2]
  }
}
if {[llength $longest] < 3} {
  error "scan legs: no leg has the three cells that the stage delays are measured on"
}
set originals [leg_masters_of $longest]
set delays {}
foreach master $::leg_masters {
  foreach cell $longest {
    $cell swapMaster [[ord::get_db] findMaster $master]
  }
  balance_update
  set first [balance_arrival [balance_pin [[lindex $longest 1] findITerm A]] scan_clk]
  set last [balance_arrival [balance_pin [[lindex $longest end] findITerm A]] scan_clk]
  dict set delays $master [dict map {corner time} $last {expr {($time - [dict get $first $corner]) / ([llength $longest] - 2)}}]
  puts "scan legs: $master [balance_format [dict get $delays $master]] ps a stage"
}
foreach cell $longest master $originals {
  $cell swapMaster [[ord::get_db] findMaster $master]
}
balance_update

# the fit: each leg in turn takes the mix that gives the best skew with the others as they stand, three rounds
set present [dict map {clock leg} $legs {leg_masters_of [lindex $leg 2]}]
set choice $present
set best [leg_score [leg_skews $windows [leg_moves $choice $present $delays $corners]]]
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {clock masters} $present {
    if {![llength $masters]} {
      continue
    }
    set limit [expr {[llength $masters] + 4}]
    for {set sl 0} {$sl <= $limit} {incr sl} {
      for {set l 0} {$sl + $l <= $limit} {incr l} {
        for {set r 0} {$sl + $l + $r <= $limit} {incr r} {
          set candidate [concat [lrepeat $r BUFx2_ASAP7_75t_R] [lrepeat $l BUFx2_ASAP7_75t_L] [lrepeat $sl BUFx2_ASAP7_75t_SL]]
          set trial [dict replace $choice $clock $candidate]
          set score [leg_score [leg_skews $windows [leg_moves $trial $present $delays $corners]]]
          if {[leg_better $score $best] || ([lindex $score 0] <= [lindex $best 0] + 0.05 && \
            abs([lindex $score 1] - [lindex $best 1]) <= 0.05 && [llength $candidate] < [llength [dict get $choice $clock]])} {
            set best $score
            set choice $trial
            set changed 1
          }
        }
      }
    }
  }
  if {!$changed} {
    break
  }
}
set expected [leg_skews $windows [leg_moves $choice $present $delays $corners]]

set edits {}
dict for {clock masters} $choice {
  if {[lsort $masters] ne [lsort [dict get $present $clock]]} {
    lappend edits $clock
    puts "scan legs: $clock from [leg_describe [dict get $present $clock]] to [leg_describe $masters]"
  }
}
if {![llength $edits]} {
  puts "scan legs: every leg kept, expected shift skew [balance_format $expected] ps"
} else {
  global_route -start_incremental
  foreach clock $edits {
    leg_rebuild [dict get $legs $clock] [dict get $choice $clock]
  }
  detailed_placement
  global_route -end_incremental
  balance_update
  set after_windows [leg_windows [leg_find $block]]
  set after [leg_skews $after_windows {}]
  puts "scan legs: shift skew expected [balance_format $expected] ps, now [balance_format $after] ps"
  if {![leg_better [leg_score $after] [leg_score $before]]} {
    puts "scan legs: no narrower than before; the tree step's chains go back"
    set legs [leg_find $block]
    global_route -start_incremental
    foreach clock $edits {
      leg_rebuild [dict get $legs $clock] [dict get $present $clock]
    }
    detailed_placement
    global_route -end_incremental
    balance_update
    puts "scan legs: shift skew back at [balance_format [leg_skews [leg_windows [leg_find $block]] {}]] ps"
  }
}
