# Clock tree balancing after the build
# Every buffer and delay cell below is sized from the arrivals that the built tree gives at each corner of the
# session, so the script follows any change to the tree above it. Only the targets are fixed here.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set balance_slew_target 60
set ::balance_index 0
set ::balance_parasitics -placement
source $::env(OBA_FLOW)/scripts/clock_procs.tcl

# The cells whose counts come nearest a delay window {corner {low high}} at every corner at once: the largest miss
# over the corners is made smallest, then the number of cells. With ceiling set, no mix may pass the window's top.
proc balance_fit {needed delays limit {ceiling 0}} {
  set masters [dict keys $delays]
  set best {}
  set best_miss inf
  set best_count 0
  set counts [lrepeat [llength $masters] 0]
  while 1 {
    set total [tcl::mathop::+ {*}$counts]
    if {$total <= $limit} {
      set miss 0
      dict for {corner window} $needed {
        lassign $window low high
        set sum 0
        foreach master $masters count $counts {
          set sum [expr {$sum + $count * [dict get $delays $master $corner]}]
        }
        set miss [expr {max($miss, $low - $sum, $sum - $high)}]
        if {$ceiling && $sum > $high} {
          set miss inf
        }
      }
      if {$miss < $best_miss - 0.5 || ($miss < $best_miss + 0.5 && $total < $best_count)} {
        set best $counts
        set best_miss $miss
        set best_count $total
      }
    }
    # next combination
    set position 0
    while {$position < [llength $counts]} {
      lset counts $position [expr {[lindex $counts $position] + 1}]
      if {[lindex $counts $position] <= $limit} {
        break
      }
      lset counts $position 0
      incr position
    }
    if {$position == [llength $counts]} {
      break
    }
  }
  set chain {}
  if {![llength $best]} {
    return $chain
  }
  foreach master $masters count $best {
    lappend chain {*}[lrepeat $count $master]
  }
  return $chain
}

# A delay window in words
proc balance_format_window {window} {
  set words {}
  dict for {corner bounds} $window {
    lassign $bounds low high
    lappend words [expr {abs($high - $low) < 0.05 ? [format "%s %.1f" $corner $low] : [format "%s %.1f to %.1f" $corner $low $high]}]
  }
  return [join $words ", "]
}

# The clock nets above a net, through buffers only, nearest first; the net itself comes first
proc balance_ancestors {net} {
  set found [list $net]
  for {set level 0} {$level < 64} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      break
    }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend found $net
  }
  return $found
}

# The clock nets below a net, through buffers only, the net itself included
proc balance_subtree {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        set output [[$cell getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Distance in um from a point to the nearest pin of a net, leaving out some pins
proc balance_distance {net x y {skip {}}} {
  set nearest inf
  set point {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $skip $iterm] >= 0} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set point [list $pin_x $pin_y]
    }
  }
  return [list [expr {$nearest / double([[ord::get_db_block] getDbUnitsPerMicron])}] {*}$point]
}

# The functional clock behind each controller and the controller's scan leg
set controllers [balance_controllers]

# register clock pins by functional clock, with their arrivals
proc balance_registers {controllers} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [[$cell getMaster] getName]] || [[$cell getMaster] isBlock] || \
      [lsearch -glob $::env(OBA_CLOCK_CONTROLLERS) [lindex [split [$cell getName] .] 0]] >= 0} {
      continue
    }
    set arrivals [balance_arrivals $pin]
    foreach clock [dict keys $controllers] {
      if {[dict exists $arrivals $clock]} {
        dict lappend found $clock [list $pin [dict get $arrivals $clock] \
          [expr {[dict exists $arrivals scan_clk] ? [dict get $arrivals scan_clk] : {}}]]
      }
    }
  }
  return $found
}

proc balance_report {label controllers} {
  set registers [balance_registers $controllers]
  set shift {}
  dict for {clock entries} $registers {
    set by_corner {}
    foreach entry $entries {
      lassign $entry pin arrival scan_arrival
      dict for {corner time} $arrival {
        dict lappend by_corner $corner $time
      }
      if {$scan_arrival ne "" && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict for {corner time} $scan_arrival {
          dict lappend shift $corner $time
        }
      }
    }
    dict for {corner times} $by_corner {
      set latest [tcl::mathfunc::max {*}$times]
      set earliest [tcl::mathfunc::min {*}$times]
      puts [format "clock balance %-6s func  %-3s %-8s registers %5d  insertion %6.1f  skew %5.1f  mean %6.1f" \
        $label $corner $clock [llength $times] $latest [expr {$latest - $earliest}] [balance_mean $times]]
    }
  }
  dict for {corner times} $shift {
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    puts [format "clock balance %-6s shift %-3s scan_clk registers %5d  insertion %6.1f  skew %5.1f  mean %6.1f" \
      $label $corner [llength $times] $latest [expr {$latest - $earliest}] [balance_mean $times]]
  }
  return $registers
}

# Worst slack at a set of pins by corner, in ps: setup with max, hold with min
proc balance_slack {pins side} {
  set found {}
  foreach corner [sta::scenes] {
    set worst inf
    foreach path_end [find_timing_paths -to $pins -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
    dict set found $corner $worst
  }
  return $found
}

# How far a job's mean arrival lies outside its window, by corner: positive where it is early
proc balance_miss {job} {
  lassign $job label load pins clock goal
  set current [balance_mean_arrival [lmap pin $pins {balance_arrival $pin $clock}]]
  return [dict map {corner window} $goal {
    lassign $window low high
    set time [dict get $current $corner]
    expr {$time < $low ? $low - $time : ($time > $high ? $high - $time : 0.0)}
  }]
}

proc balance_current {job} {
  lassign $job label load pins clock goal
  return [balance_mean_arrival [lmap pin $pins {balance_arrival $pin $clock}]]
}

# Delay chains for a list of jobs {label load pins clock goal ?ceiling?}, in two rounds: the chain from the stage
# delays, then once more from what the first chain gave
proc balance_run {jobs delays shortest} {
  set chains {}
  for {set round 1} {$round <= 2} {incr round} {
    set changed 0
    foreach job $jobs {
      lassign $job label load pins clock goal
      set miss [balance_miss $job]
      set worst [tcl::mathfunc::max {*}[lmap time [dict values $miss] {expr {abs($time)}}]]
      if {$worst < $shortest / 2} {
        continue
      }
      # the arrival without the chain, taking the chain's delay as the stage delays add it up
      set base [balance_current $job]
      if {[dict exists $chains $label]} {
        set base [dict map {corner time} $base {expr {$time - [dict get [dict get $chains "$label delay"] $corner]}}]
        balance_unchain [dict get $chains $label]
        dict unset chains $label
        set changed 1
      }
      set needed [dict map {corner window} $goal {
        lassign $window low high
        list [expr {$low - [dict get $base $corner]}] [expr {$high - [dict get $base $corner]}]
      }]
      set longest [tcl::mathfunc::max {*}[lmap window [dict values $needed] {lindex $window 1}]]
      set limit [expr {max(0, int(ceil($longest / $shortest)) + 2)}]
      set masters [balance_fit $needed $delays $limit [expr {[llength $job] > 5 && [lindex $job 5]}]]
      set chain_delay [dict map {corner window} $needed {set window 0.0}]
      foreach master $masters {
        set chain_delay [dict map {corner time} $chain_delay {expr {$time + [dict get $delays $master $corner]}}]
      }
      if {![llength $masters]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      set source [$load getNet]
      dict set chains $label [balance_chain $source [list $load] $masters $x $y]
      dict set chains "$label delay" $chain_delay
      set changed 1
      puts "clock balance: round $round, $label needs [balance_format_window $needed] ps: [llength $masters] cells\
        ([join [lsort -unique $masters] {, }])"
    }
    if {!$changed} {
      break
    }
    balance_update
  }
}

# arrivals of the built tree
balance_update
set registers [balance_report before $controllers]
set buffer_master [lindex $::env(CTS_BUF_LIST) 0]
set delay_masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# stage delays of the delay cells on this tree's own wires, for every balancing step below
set calibration_leg [lindex [dict values $controllers] 0 1]
lassign [[$calibration_leg getInst] getLocation] x y
set delays [balance_calibrate [$calibration_leg getNet] $delay_masters $x $y]
set shortest [tcl::mathfunc::min {*}[concat {*}[lmap {master corners} $delays {dict values $corners}]]]
balance_update

# padding trim
# The tree builder pads shallow branches with buffers of its own (delaybuf_*) to the latency of the deepest branch as
# its own delay model sees it. Where that model and the timer disagree, a padded branch comes out later than every
# register behind no padding, and it, not the tree's depth, sets the domain's insertion. In the domains that
# OBA_PAD_TRIM_CLOCKS names, while the latest register lies behind padding and after the latest unpadded register at
# some corner, padding is taken out, a cell at a time on each register's path and the arrivals read again after each
# round, its loads moved to its input net:
#  1. For each register in that state, latest first, the padding cell nearest it whose removal leaves every register
#     below it no earlier than the domain's earliest at every corner; the domain's skew can only narrow.
#  2. Where the latest register has no such cell (its padding sits above a subtree whose own registers spread to near
#     the domain's earliest), the padding cell nearest it whose removal leaves the domain's skew within
#     OBA_PAD_TRIM_SKEW ps, or no wider than it is, at every corner, alone in its round.
#  3. Failing both, its leaf buffer, where it drives registers only, is split in two: half of its registers (split at
#     the median of the wider side) go to a buffer of the same cell at their centre, fed from the leaf's input net,
#     and the leaf moves to the centre of the rest. A leaf with a long wire and many loads is the slow stage of such
#     a branch; but the new buffer also loads the net above, so the split is undone, and the trim ends, where it
#     leaves the domain's latest register later at any corner.
# The repair that follows mends the timing that the earlier arrivals change.

# padding cells on a clock pin's path, nearest first, up to the controller
proc trim_padding {iterm} {
  set found {}
  for {set level 0} {$level < 64} {incr level} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[lsearch -exact $::env(OBA_CLOCK_CONTROLLERS) [lindex [split [$cell getName] .] 0]] >= 0} {
      break
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      if {[string match delaybuf_* [$cell getName]]} {
        lappend found $cell
      }
      set iterm [$cell findITerm A]
    } else {
      break
    }
  }
  return $found
}

# latest and earliest arrival by corner over register entries {pin arrival padding}, leaving out those behind a cell
proc trim_extremes {entries {skip ""}} {
  set latest {}
  set earliest {}
  foreach entry $entries {
    lassign $entry pin arrival padding
    if {$skip ne "" && [lsearch -exact $padding $skip] >= 0} {
      continue
    }
    dict for {corner time} $arrival {
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
        dict set latest $corner $time
      }
      if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} {
        dict set earliest $corner $time
      }
    }
  }
  return [list $latest $earliest]
}

# the delay that taking a padding cell out saves, by corner
proc trim_saving {cell clock} {
  set input [balance_arrival [balance_pin [$cell findITerm A]] $clock]
  return [dict map {corner time} [balance_arrival [balance_pin [$cell findITerm Y]] $clock] {
    expr {$time - [dict get $input $corner]}
  }]
}

proc trim_remove {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

set trim_clocks [expr {[info exists ::env(OBA_PAD_TRIM_CLOCKS)] ? $::env(OBA_PAD_TRIM_CLOCKS) : {}}]
foreach clock $trim_clocks {
  if {![dict exists $registers $clock]} {
    error "clock balance: no registers of $clock for the padding trim"
  }
  set removed 0
  set split {}
  set kept_splits 0
  set undone_splits 0
  for {set round 1} {$round <= 12} {incr round} {
    # each register's arrival and padding
    set entries {}
    set natural {}
    foreach entry [dict get $registers $clock] {
      lassign $entry pin arrival
      set padding [trim_padding [sta::sta_to_db_pin $pin]]
      lappend entries [list $pin $arrival $padding]
      if {![llength $padding]} {
        dict for {corner time} $arrival {
          if {![dict exists $natural $corner] || $time > [dict get $natural $corner]} {
            dict set natural $corner $time
          }
        }
      }
    }
    if {![dict size $natural]} {
      error "clock balance: every register of $clock is behind padding"
    }
    lassign [trim_extremes $entries] latest earliest
    # each padding cell's registers: earliest and latest arrival by corner
    set below {}
    foreach entry $entries {
      lassign $entry pin arrival padding
      foreach cell $padding {
        dict for {corner time} $arrival {
          if {![dict exists $below $cell low $corner] || $time < [dict get $below $cell low $corner]} {
            dict set below $cell low $corner $time
          }
          if {![dict exists $below $cell high $corner] || $time > [dict get $below $cell high $corner]} {
            dict set below $cell high $corner $time
          }
        }
      }
    }
    # registers by how far they lie after the latest unpadded register, latest first
    set late {}
    foreach entry $entries {
      lassign $entry pin arrival padding
      set excess [tcl::mathfunc::max {*}[lmap {corner time} $arrival {expr {$time - [dict get $natural $corner]}}]]
      if {$excess > 0.5 && [llength $padding]} {
        lappend late [list $excess $entry]
      }
    }
    set late [lsort -real -decreasing -index 0 $late]
    if {![llength $late] || [llength [lindex $late 0 1 2]] == 0} {
      break
    }

    # 1. cells whose registers stay within the domain's window
    set chosen {}
    set touched {}
    foreach item $late {
      lassign [lindex $item 1] pin arrival padding
      set overlap 0
      foreach cell $padding {
        if {[dict exists $touched $cell]} {
          set overlap 1
        }
      }
      if {$overlap} {
        continue
      }
      set pick ""
      foreach cell $padding {
        set saving [trim_saving $cell $clock]
        set fits 1
        dict for {corner time} [dict get $below $cell low] {
          if {$time - [dict get $saving $corner] < [dict get $earliest $corner]} {
            set fits 0
          }
        }
        if {$fits} {
          set pick $cell
          break
        }
      }
      if {$pick eq ""} {
        break
      }
      lappend chosen $pick
      foreach cell $padding {
        dict set touched $cell 1
      }
    }
    set how "within the domain's window"

    # 2. the latest register alone, within the skew bound
    if {![llength $chosen]} {
      lassign [lindex $late 0 1] pin arrival padding
      foreach cell $padding {
        set saving [trim_saving $cell $clock]
        lassign [trim_extremes $entries $cell] rest_latest rest_earliest
        set fits 1
        dict for {corner time} $latest {
          set skew [expr {$time - [dict get $earliest $corner]}]
          set new_latest [expr {max([dict get $rest_latest $corner], [dict get $below $cell high $corner] - [dict get $saving $corner])}]
          set new_earliest [expr {min([dict get $rest_earliest $corner], [dict get $below $cell low $corner] - [dict get $saving $corner])}]
          if {$new_latest - $new_earliest > max($::env(OBA_PAD_TRIM_SKEW), $skew)} {
            set fits 0
          }
        }
        if {$fits} {
          lappend chosen $cell
          set how "within the skew bound"
          break
        }
      }
    }

    if {[llength $chosen]} {
      foreach cell $chosen {
        trim_remove $cell
      }
      incr removed [llength $chosen]
      puts "clock balance: $clock padding trim round $round: [llength $chosen] cells out ($how), latest unpadded register at\
        [balance_format $natural] ps, latest register [format %.1f [lindex $late 0 0]] ps after it"
      balance_update
      set registers [balance_report "trim $round" $controllers]
      continue
    }

    # 3. the latest register's leaf split
    set blocked_pin [lindex $late 0 1 0]
    set leaf_net [[sta::sta_to_db_pin $blocked_pin] getNet]
    set driver [$leaf_net getFirstOutput]
    set loads {}
    set registers_only 1
    foreach iterm [$leaf_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        set registers_only 0
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    set name [get_full_name $blocked_pin]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || !$registers_only || \
      [llength $loads] < 4 || [dict exists $split [$leaf_net getName]]} {
      puts "clock balance: $clock's latest padded register $name has no padding that can go and no leaf to split"
      break
    }
    set leaf [$driver getInst]
    set location [$leaf getLocation]
    lassign [split_loads $loads [expr {([llength $loads] + 1) / 2}]] kept moved
    set cells [balance_chain [[$leaf findITerm A] getNet] [lmap load $moved {lindex $load 0}] \
      [list [[$leaf getMaster] getName]] {*}[centre $moved]]
    $leaf setLocation {*}[lmap value [centre $kept] {expr {int($value)}}]
    dict set split [$leaf_net getName] 1
    balance_update
    set registers [balance_report "trim $round" $controllers]
    lassign [trim_extremes [lmap entry [dict get $registers $clock] {list {*}[lrange $entry 0 1] {}}]] split_latest
    set worse 0
    dict for {corner time} $split_latest {
      if {$time > [dict get $latest $corner] + 0.05} {
        set worse 1
      }
    }
    if {$worse} {
      set new_net [[[lindex $cells 0] findITerm Y] getNet]
      foreach load $moved {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $leaf_net
      }
      odb::dbInst_destroy [lindex $cells 0]
      odb::dbNet_destroy $new_net
      $leaf setLocation {*}$location
      puts "clock balance: $clock padding trim round $round: splitting the leaf [$leaf getName] of the latest register\
        $name made the latest register [balance_format $split_latest] ps; undone, and the trim ends"
      balance_update
      set registers [balance_report "trim $round undone" $controllers]
      incr undone_splits
      break
    }
    incr kept_splits
    puts "clock balance: $clock padding trim round $round: the latest register $name has no padding that can go; its\
      leaf [$leaf getName] split, [llength $moved] of its [llength $loads] registers onto [[lindex $cells 0] getName]"
  }
  puts "clock balance: $clock padding trim took out $removed cells and split $kept_splits leaves ($undone_splits more\
    splits undone)"
}

# far leaf sinks
# The tree builder sometimes puts a register into a leaf cluster far from the rest (run r13: the clk_reg reset
# synchronizer 110 um from its leaf buffer, at 92.7 ps of clock slew). A register farther from its leaf buffer than
# the builder's cluster diameter, with a clock slew over the target at some corner, gets a buffer of its own beside it, fed from the nearest net above its leaf and
# delayed to the arrival that it had, so its skew stays as it was.
set far_limit 50
regexp -- {-sink_clustering_max_diameter\s+(\S+)} $::env(CTS_ARGS) -> far_limit
set far_sinks {}
dict for {clock entries} $registers {
  foreach entry $entries {
    lassign $entry pin arrival
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}]
    set slew [get_property $pin slew_max]
    if {$distance > $far_limit && $slew > $balance_slew_target} {
      dict lappend far_sinks $net [list $iterm $x $y $arrival $clock]
      puts [format "clock balance: %s is %.1f um from its leaf buffer %s, clock slew %.1f ps" [get_full_name $pin] \
        $distance [[$driver getInst] getName] $slew]
    }
  }
}

# Sinks of one leaf within half the diameter of each other share a buffer.
set far_groups {}
dict for {net sinks} $far_sinks {
  while {[llength $sinks]} {
    lassign [lindex $sinks 0] seed seed_x seed_y
    set members {}
    set rest {}
    foreach sink $sinks {
      lassign $sink iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $far_limit * $micron / 2} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    lappend far_groups [list $net $members]
  }
}

set taps {}
foreach group $far_groups {
  lassign $group net members
  set iterms [lmap member $members {lindex $member 0}]
  set x [balance_mean [lmap member $members {lindex $member 1}]]
  set y [balance_mean [lmap member $members {lindex $member 2}]]
  set target [balance_mean_arrival [lmap member $members {lindex $member 3}]]
  set clock [lindex $members 0 4]
  # feed: the latest pin within the diameter, under the same clock gate, that the clock reaches no later than the
  # leaf buffer's input, so that the new buffer is at most as late as the leaf; else the least late one, and the
  # reach grows where there is no pin within it. Nets that drive registers are left out: the leaf balance below
  # delays those at their buffer's input, which would delay the far sinks too.
  set leaf [[$net getFirstOutput] getInst]
  set leaf_input [balance_arrival [balance_pin [$leaf findITerm A]] $clock]
  set subtree {}
  foreach candidate [balance_subtree [lindex [balance_ancestors $net] end]] {
    set drives_registers 0
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        set drives_registers 1
        break
      }
    }
    if {!$drives_registers} {
      lappend subtree $candidate
    }
  }
  set reach $far_limit
  set feed ""
  while {$feed eq "" && $reach < 8 * $far_limit} {
    set best_late inf
    set best_early -inf
    foreach candidate $subtree {
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {abs($pin_x - $x) + abs($pin_y - $y) > $reach * $micron} {
          continue
        }
        # pins of cells added above have no arrival until the next timing update
        set arrivals [balance_arrivals [balance_pin $iterm]]
        if {![dict exists $arrivals $clock]} {
          continue
        }
        set arrival [dict get $arrivals $clock]
        set late [tcl::mathfunc::max {*}[dict values [dict map {corner time} $arrival {expr {$time - [dict get $leaf_input $corner]}}]]]
        set sum [tcl::mathop::+ {*}[dict values $arrival]]
        if {($late <= 0 && $sum > $best_early) || ($best_early == -inf && $late < $best_late)} {
          set feed $candidate
          set feed_arrival $arrival
          if {$late <= 0} {
            set best_early $sum
          } else {
            set best_late $late
          }
        }
      }
    }
    if {$feed eq ""} {
      set reach [expr {$reach * 1.5}]
    }
  }
  if {$feed eq ""} {
    puts "clock balance: no clock net near the far sinks of [$net getName], left as they are"
    continue
  }
  set cells [balance_chain $feed $iterms [list $buffer_master] $x $y]
  lappend taps [list [lindex $cells 0] $iterms $target $clock]
  puts [format "clock balance: %d sinks of %s onto %s, fed from %s within %.0f um (at %s ps against the leaf's input at %s)" \
    [llength $iterms] [$net getName] [[lindex $cells 0] getName] [$feed getName] $reach [balance_format $feed_arrival] \
    [balance_format $leaf_input]]
}

# The far sinks' buffers get their delay cells now, so that the leaf balance below sees them as built.
set far_jobs {}
foreach tap $taps {
  lassign $tap cell iterms target clock
  # anywhere between the arrival that the sinks had and their domain's mean
  set mean [balance_mean_arrival [lmap entry [dict get $registers $clock] {lindex $entry 1}]]
  lappend far_jobs [list "far sinks of [$cell getName]" [$cell findITerm A] [lmap iterm $iterms {balance_pin $iterm}] $clock \
    [dict map {corner time} $target {list [expr {min($time, [dict get $mean $corner])}] [expr {max($time, [dict get $mean $corner])}]}]]
}
if {[llength $far_jobs]} {
  balance_update
  balance_run $far_jobs $delays $shortest
  foreach job $far_jobs {
    puts "clock balance: [lindex $job 0] outside its goal by [balance_format [balance_miss $job]] ps"
  }
  balance_update
  set registers [balance_report far $controllers]
}

# leaf balance
# In the domains that OBA_LEAF_BALANCE_CLOCKS names, each leaf buffer whose registers' mean arrival lies more than
# OBA_LEAF_BALANCE_WINDOW ps before that of the domain's latest leaf, at some corner, gets delay cells at its input
# that bring it into that window at every corner. The latest leaf sets the domain's insertion, which stays as it was.
set leaf_clocks [expr {[info exists ::env(OBA_LEAF_BALANCE_CLOCKS)] ? $::env(OBA_LEAF_BALANCE_CLOCKS) : {}}]
set leaf_jobs {}
foreach clock $leaf_clocks {
  if {![dict exists $registers $clock]} {
    error "clock balance: no registers of $clock for the leaf balance"
  }
  set leaves {}
  foreach entry [dict get $registers $clock] {
    lassign $entry pin arrival
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend leaves [$net getName] [list $pin $arrival]
  }
  set means [dict map {name entries} $leaves {balance_mean_arrival [lmap entry $entries {lindex $entry 1}]}]
  set latest {}
  dict for {name mean} $means {
    dict for {corner time} $mean {
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
        dict set latest $corner $time
      }
    }
  }
  dict for {name mean} $means {
    set early 0
    dict for {corner time} $mean {
      if {$time < [dict get $latest $corner] - $::env(OBA_LEAF_BALANCE_WINDOW)} {
        set early 1
      }
    }
    if {!$early} {
      continue
    }
    # A leaf net that also feeds a buffer (a far sinks' buffer or the tree builder's long-wire repair buffer hung
    # on it) keeps its own arrival, since delay cells at its input would delay that buffer's registers as well,
    # which may be the domain's latest already. Its registers get a buffer of their own, at their centre and fed
    # from the leaf net, and that buffer takes the delay cells; left undelayed, such a leaf sets the domain's skew.
    set feeds_buffer 0
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set feeds_buffer 1
      }
    }
    if {$feeds_buffer} {
      set loads [lmap entry [dict get $leaves $name] {sta::sta_to_db_pin [lindex $entry 0]}]
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set cells [balance_chain [$block findNet $name] $loads [list $buffer_master] \
        [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
      set leaf [lindex $cells 0]
      puts "clock balance: leaf net $name also feeds a buffer; its [llength $loads] registers get their own\
        buffer [$leaf getName] at [balance_format $mean] ps"
    } else {
      set leaf [[[$block findNet $name] getFirstOutput] getInst]
    }
    set goal [dict map {corner time} $latest {list [expr {$time - $::env(OBA_LEAF_BALANCE_WINDOW)}] $time}]
    lappend leaf_jobs [list "leaf [$leaf getName]" [$leaf findITerm A] [lmap entry [dict get $leaves $name] {lindex $entry 0}] \
      $clock $goal 1]
  }
  puts "clock balance: $clock has [dict size $leaves] leaf buffers, latest mean [balance_format $latest] ps,\
    [llength [lsearch -all -index 3 $leaf_jobs $clock]] to delay"
}
if {[llength $leaf_jobs]} {
  balance_update
  balance_run $leaf_jobs $delays $shortest
  foreach job $leaf_jobs {
    puts "clock balance: [lindex $job 0] outside its goal by [balance_format [balance_miss $job]] ps"
  }
  set registers [balance_report leaves $controllers]
}

# scan legs
# In shift scan_clk reaches each domain's registers through its controller's multiplexer, so each domain's tree
# adds its own depth. The domains whose mean arrival in shift is earlier than the latest domain's get delay cells
# on their multiplexer's scan input, which func never passes. These chains are set from placement estimates; after
# global routing, flow/scripts/scan_legs.tcl sets them again on the routed estimates.
set shift_means {}
dict for {clock entries} $registers {
  set arrivals {}
  foreach entry $entries {
    lassign $entry pin arrival scan_arrival
    if {$scan_arrival ne "" && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals $scan_arrival
    }
  }
  dict set shift_means $clock [balance_mean_arrival $arrivals]
}
set latest_clock ""
dict for {clock mean} $shift_means {
  if {$latest_clock eq "" || [tcl::mathop::+ {*}[dict values $mean]] > [tcl::mathop::+ {*}[dict values [dict get $shift_means $latest_clock]]]} {
    set latest_clock $clock
  }
}
set legs {}
dict for {clock mean} $shift_means {
  if {$clock eq $latest_clock} {
    continue
  }
  set needed [dict map {corner time} [dict get $shift_means $latest_clock] {expr {$time - [dict get $mean $corner]}}]
  lassign [dict get $controllers $clock] controller scan_leg
  lappend legs [list $clock $scan_leg $needed]
  puts "clock balance: scan leg of $controller ($clock) short of $latest_clock's mean in shift by [balance_format $needed] ps"
}

# SRAM clocks
# Every SRAM input needs about 50 ps of hold at every corner, which a flop beside it gives only with hold buffers.
# An SRAM clocked early by that much needs none, and its output (a fixed clock-to-output into a flop) gains the same.
# Each SRAM is therefore fed from higher up its register tree, with delay cells where a level is too much, as early
# as its inputs' hold and outputs' setup need and its inputs' setup allows, both with the flow's repair margins.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set sram_moves {}
set sram_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_nets [[[$inst findITerm clk] getNet] getName]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_iterm [$inst findITerm clk]
  set buffer [[[$clock_iterm getNet] getFirstOutput] getInst]
  set feed [[$buffer findITerm A] getNet]
  set clock_pin [balance_pin $clock_iterm]
  set clock ""
  foreach item [get_property $clock_pin clocks] {
    if {[dict exists $controllers [get_name $item]]} {
      set clock [get_name $item]
    }
  }
  set arrival [balance_arrival $clock_pin $clock]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set input_hold [balance_slack $inputs min]
  set input_setup [balance_slack $inputs max]
  set output_setup {}
  foreach corner [dict keys $arrival] {
    set worst inf
    foreach path_end [find_timing_paths -through $outputs -path_delay max -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
    dict set output_setup $corner $worst
  }
  set early {}
  set room {}
  dict for {corner time} $arrival {
    dict set early $corner [expr {max(0.0, $hold_margin - [dict get $input_hold $corner], \
      $setup_margin - [dict get $output_setup $corner])}]
    dict set room $corner [expr {max(0.0, [dict get $input_setup $corner] - $setup_margin)}]
  }
  puts [format "clock balance: %s at %s; input hold %s, input setup %s, output setup %s; wants to be early by %s, room %s" \
    $name [balance_format $arrival] [balance_format $input_hold] [balance_format $input_setup] \
    [balance_format $output_setup] [balance_format $early] [balance_format $room]]
  if {[tcl::mathfunc::max {*}[dict values $early]] < 1} {
    continue
  }

  # feed: a pin under the same clock gate near the SRAM from which its buffer, as fast as it is now, comes early
  # enough while leaving the inputs' setup room; the latest of them, so that the fewest delay cells follow. A pin
  # high up the tree but far away gives the SRAM's buffer a long wire and makes it late, not early.
  set window [dict map {corner time} $arrival {list [expr {$time - [dict get $room $corner]}] \
    [expr {$time - min([dict get $early $corner], [dict get $room $corner])}]}]
  lassign [$clock_iterm getAvgXY] found sram_x sram_y
  set feed_arrival [balance_arrival [balance_pin [$buffer findITerm A]] $clock]
  set buffer_delay [dict map {corner time} $arrival {expr {$time - [dict get $feed_arrival $corner]}}]
  set subtree [balance_subtree [lindex [balance_ancestors $feed] end]]
  set chosen ""
  set chosen_latest -inf
  set reach $far_limit
  while {$chosen eq "" && $reach <= 2 * $far_limit} {
    foreach candidate $subtree {
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal] || $candidate eq $feed || [$candidate getName] in $sram_nets} {
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {abs($pin_x - $sram_x) + abs($pin_y - $sram_y) > $reach * $micron} {
          continue
        }
        set arrivals [balance_arrivals [balance_pin $iterm]]
        if {![dict exists $arrivals $clock]} {
          continue
        }
        set fits 1
        dict for {corner time} [dict get $arrivals $clock] {
          lassign [dict get $window $corner] low high
          set expected [expr {$time + [dict get $buffer_delay $corner]}]
          if {$expected > $high || $expected < $low} {
            set fits 0
          }
        }
        set sum [tcl::mathop::+ {*}[dict values [dict get $arrivals $clock]]]
        if {$fits && $sum > $chosen_latest} {
          set chosen $iterm
          set chosen_latest $sum
        }
      }
    }
    set reach [expr {$reach * 1.5}]
  }
  if {$chosen eq ""} {
    puts "clock balance: $name stays on [$feed getName]: no pin near it is early enough and leaves its inputs setup room"
    continue
  }

  # The buffer moves beside that pin, so that the feed carries only a short stub: the SRAM's wire on a trunk net
  # would slow every register below it.
  lassign [$chosen getAvgXY] found x y
  set previous [list $feed [$buffer getLocation]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [$chosen getNet]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  puts "clock balance: $name fed from [[$chosen getNet] getName] in place of [$feed getName]"
  lappend sram_moves [list $name $buffer $clock_pin $window $clock $arrival $previous]
}

# delay cells
# Each delay is met at every corner at once by a mix of delay cells of different threshold voltages, whose delays
# scale differently between corners, measured on this tree's own wires.
set jobs {}
foreach leg $legs {
  lassign $leg clock scan_leg needed
  set pin [balance_pin $scan_leg]
  set arrival [balance_arrival $pin scan_clk]
  lappend jobs [list "scan leg of $clock" $scan_leg [list $pin] scan_clk \
    [dict map {corner time} $arrival {list [expr {$time + [dict get $needed $corner]}] [expr {$time + [dict get $needed $corner]}]}]]
}
foreach move $sram_moves {
  lassign $move name buffer clock_pin window clock
  lappend jobs [list "SRAM $name" [$buffer findITerm A] [list $clock_pin] $clock $window]
}
balance_update

# An SRAM that the new feed leaves no earlier than before goes back to its old feed.
set kept {}
foreach move $sram_moves {
  lassign $move name buffer clock_pin window clock arrival previous
  set now [balance_arrival $clock_pin $clock]
  set later 0
  dict for {corner time} $now {
    if {$time >= [dict get $arrival $corner]} {
      set later 1
    }
  }
  if {$later} {
    lassign $previous feed location
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer setLocation {*}$location
    puts "clock balance: $name back on [$feed getName]: the new feed gave [balance_format $now] ps"
  } else {
    lappend kept $move
  }
}
if {[llength $kept] < [llength $sram_moves]} {
  set jobs [lsearch -all -inline -not -glob -index 0 $jobs "SRAM *"]
  foreach move $kept {
    lassign $move name buffer clock_pin window clock
    lappend jobs [list "SRAM $name" [$buffer findITerm A] [list $clock_pin] $clock $window]
  }
  set sram_moves $kept
  balance_update
}

balance_run $jobs $delays $shortest
foreach job $jobs {
  puts "clock balance: [lindex $job 0] outside its goal by [balance_format [balance_miss $job]] ps"
}

# legalize the new cells
global_connect
detailed_placement
balance_update
balance_report after $controllers

# what the repair that follows starts from
foreach tap $taps {
  lassign $tap cell iterms
  set slews [lmap iterm $iterms {get_property [balance_pin $iterm] slew_max}]
  puts [format "clock balance: far sinks on %s, clock slew up to %.1f ps" [$cell getName] [tcl::mathfunc::max {*}$slews]]
}
set worst_slew 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock balance: worst register clock slew %.1f ps at %s" $worst_slew $worst_pin]
foreach move $sram_moves {
  lassign $move name buffer clock_pin window clock
  set inputs [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input && name != clk"]
  puts "clock balance: SRAM $name at [balance_format [balance_arrival $clock_pin $clock]] ps, input hold\
    [balance_format [balance_slack $inputs min]], input setup [balance_format [balance_slack $inputs max]]"
}
puts "clock balance: stream outputs' setup slack [balance_format [balance_slack [get_ports {res_tdata[*] res_tvalid res_tlast}] max]] ps"
