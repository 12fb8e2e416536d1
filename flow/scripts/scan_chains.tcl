# Scan chains stitched by location, one clock domain a chain
# Every flop of a chain hangs on one controller's tree, whose skew the tree
# builder bounds, so no chain needs a lockup latch. SDFH has only QN: each flop
# inverts, and a chain of odd length inverts its data.
set block [ord::get_db_block]
set db [ord::get_db]

# Follows a clock net back through buffers and clock gates to its controller.
proc clock_domain { net controllers } {
  for { set level 0 } { $level < 64 && $net ne "NULL" } { incr level } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    foreach { controller clock } $controllers {
      if { [string match "$controller.*" [$inst getName]] } {
        return $clock
      }
    }
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Removes buffers left driving nothing once an SI pin has moved off their net.
proc release_net { net } {
  while { $net ne "NULL" && [$net getITermCount] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# The scan flops whose D a flop's output reaches through its reset gate
proc next_stage { flop } {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  for { set level 0 } { $level < 3 } { incr level } {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [string match SDF* [[$inst getMaster] getName]] } {
          if { [[$iterm getMTerm] getName] eq "D" } {
            lappend found [$inst getName]
          }
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return [lsort -unique $found]
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { [$box xMin] + [$box xMax] }] [expr { [$box yMin] + [$box yMax] }]]
}

# scan flops by domain
set controllers {u_clock_core clk_core u_clock_fe clk_fe u_clock_reg clk_reg}
set domain_of_net [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] } {
    continue
  }
  # A falling-edge flop would have to lead its chain; the design has none.
  if { ![string match SDFH* $master] } {
    error "scan_chains: [$inst getName] is a falling-edge scan flop ($master)"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    error "scan_chains: [$inst getName] has no clock"
  }
  set net_name [$clock_net getName]
  if { ![dict exists $domain_of_net $net_name] } {
    dict set domain_of_net $net_name [clock_domain $clock_net $controllers]
  }
  set domain [dict get $domain_of_net $net_name]
  if { $domain eq "" } {
    error "scan_chains: the clock of [$inst getName] comes from no clock controller"
  }
  dict set flops [$inst getName] $domain
}

# synchronizer pairs
# A synchronizer's first stage is followed on its chain by its own second
# stage, so that it still feeds that flop alone and never ends a chain.
set second_stage [dict create]
dict for { name domain } $flops {
  if { ![string match *stage1_q* $name] } {
    continue
  }
  set partners [next_stage [$block findInst $name]]
  set partner [lindex $partners 0]
  if { [llength $partners] != 1 || ![dict exists $flops $partner] || [dict get $flops $partner] ne $domain } {
    error "scan_chains: $name feeds [llength $partners] scan flops in $domain, not one"
  }
  dict set second_stage $name $partner
}
set followers [dict values $second_stage]

# placement units: a flop, or a synchronizer's two stages
set units [dict create]
dict for { name domain } $flops {
  if { $name in $followers } {
    continue
  }
  set members [list $name]
  if { [dict exists $second_stage $name] } {
    lappend members [dict get $second_stage $name]
  }
  dict lappend units $domain [list {*}[location [$block findInst $name]] $members]
}

# chains per domain
# Each domain gets the fewest chains that hold its flops, and the spare ports
# go to the domain whose chains are then longest.
set max_flops 450
set scan_ins {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    lappend scan_ins [list [[$bterm getBBox] yMin] $index]
  }
}
set spare [llength $scan_ins]
set counts [dict create]
set chain_counts [dict create]
dict for { name domain } $flops {
  dict incr counts $domain
}
dict for { domain count } $counts {
  set needed [expr { ($count + $max_flops - 1) / $max_flops }]
  dict set chain_counts $domain $needed
  incr spare -$needed
}
if { $spare < 0 } {
  error "scan_chains: [dict size $flops] scan flops need more than [llength $scan_ins] chains"
}
for {} { $spare > 0 } { incr spare -1 } {
  set longest ""
  set longest_length 0
  dict for { domain count } $counts {
    set length [expr { ($count + [dict get $chain_counts $domain] - 1) / [dict get $chain_counts $domain] }]
    if { $length > $longest_length } {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_counts $longest
}

# Keeps the units of one clock net (one clock gate's flops, or the domain's
# ungated ones) together, in the order of each net's first unit. A link between
# two gates' branches needs hold buffers in shift: grouping halved them in run
# r10, for twice the link length.
proc group_by_clock { ordered } {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach unit $ordered {
    set first [lindex [lindex $unit 2] 0]
    set net [[[$block findInst $first] findITerm CLK] getNet]
    dict lappend groups [$net getName] $unit
  }
  set result {}
  dict for { net members } $groups {
    lappend result {*}$members
  }
  return $result
}

# order by location
# A domain's flops are cut into horizontal stripes of equal count, one a
# chain. Each chain runs west along the lower half of its stripe and back east
# along the upper half, so both of its ends lie toward the east pins, with the
# flops of each clock net together inside each half.
set chains {}
dict for { domain domain_units } $units {
  set count [dict get $counts $domain]
  set stripes [dict get $chain_counts $domain]
  set stripe_units [lrepeat $stripes {}]
  set before 0
  foreach unit [lsort -integer -index 1 $domain_units] {
    set stripe [expr { $before * $stripes / $count }]
    lset stripe_units $stripe [concat [lindex $stripe_units $stripe] [list $unit]]
    incr before [llength [lindex $unit 2]]
  }
  foreach stripe $stripe_units {
    set half [expr { [llength $stripe] / 2 }]
    set lower [group_by_clock [lsort -integer -decreasing -index 0 [lrange $stripe 0 [expr { $half - 1 }]]]]
    set upper [group_by_clock [lsort -integer -index 0 [lrange $stripe $half end]]]
    set order {}
    set height 0
    foreach unit [concat $lower $upper] {
      lappend order {*}[lindex $unit 2]
      incr height [lindex $unit 1]
    }
    if { [llength $order] > $max_flops } {
      error "scan_chains: a $domain chain holds [llength $order] flops"
    }
    lappend chains [list [expr { $height / [llength $stripe] }] $domain $order]
  }
}

# stitching
# Chains take the ports in order of height, lowest first. The last flop drives
# scan_out through a buffer, which keeps the port's load off its functional net.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
set wire 0
foreach chain [lsort -integer -index 0 $chains] port [lsort -integer -index 0 $scan_ins] {
  lassign $chain height domain order
  set index [lindex $port 1]
  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] $domain [llength $order]"

  # scan_in reaches the chain through a buffer beside its port: in run r11, scan_in[24] and scan_in[50], which hold
  # repair left alone, met their first flop's SI with no port buffer.
  set port [$block findBTerm "scan_in\[$index\]"]
  set receiver [odb::dbInst_create $block $buffer_master "scan_in_receiver_$index"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$receiver findITerm A] connect [$port getNet]
  [$receiver findITerm Y] connect $previous
  set port_box [$port getBBox]
  set core [$block getCoreArea]
  $receiver setLocation \
    [expr { min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }] \
    [expr { min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $receiver setPlacementStatus PLACED
  set from [location [$block findInst [lindex $order 0]]]
  foreach name $order {
    set flop [$block findInst $name]
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    release_net $old
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if { $previous eq "NULL" } {
      error "scan_chains: $name drives no net"
    }
    set to [location $flop]
    incr wire [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
    set from $to
    puts $chain_file $name
  }

  # The RTL ties scan_out low until the chains exist.
  set output [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$output getITerms] {
    set tie [$iterm getInst]
    if { ![string match TIELO* [[$tie getMaster] getName]] } {
      error "scan_chains: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$index"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $output
  $driver setLocation {*}[$flop getLocation]
  $driver setPlacementStatus PLACED
}
close $chain_file

# supplies of the scan_in and scan_out buffers
global_connect

set dbu [$block getDbUnitsPerMicron]
dict for { domain count } $counts {
  puts "Scan chains: $domain, $count flops in [dict get $chain_counts $domain] chains"
}
puts [format "Scan chains: links %.0f um by Manhattan distance" [expr { $wire / 2.0 / $dbu }]]
