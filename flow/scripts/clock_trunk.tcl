# clk_core trunk from the controller's gate to the taps, ahead of the tree builder

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set controller_gate [$block findInst $::env(OBA_TRUNK_CONTROLLER).u_gate.u_cell]
set root [[$controller_gate findITerm GCLK] getNet]
source $::env(OBA_FLOW)/scripts/clock_procs.tcl

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

# large design clock gates cloned
# A gate that drives many more flops than a leaf cluster gets a deep tree of its own below it, and the builder pads
# every other branch to that depth. Each clone takes one compact group of the flops and sits at its centre.
set clones 0
foreach load [input_loads $root] {
  set gate [[lindex $load 0] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set groups [split_loads [input_loads $gated] $::env(OBA_GATE_CLONE_FLOPS)]
  foreach group [lrange $groups 1 end] {
    incr clones
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$clones]
    set clone_net [odb::dbNet_create $block [$gated getName]_clone_$clones]
    $clone_net setSigType CLOCK
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $clone_net
    }
    $clone setLocation {*}[lmap value [centre $group] {expr {int($value)}}]
    $clone setPlacementStatus PLACED
  }
  if {[llength $groups] > 1} {
    $gate setLocation {*}[lmap value [centre [lindex $groups 0]] {expr {int($value)}}]
  }
}
puts "design clock gates cloned on $::env(OBA_TRUNK_CONTROLLER): $clones clones"

# macro outlines, kept clear of trunk buffers
set ::trunk_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::trunk_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A buffer at (x, y) that would fall on a macro moves to the nearest point beside it that is clear of every macro.
proc inside_macro {x y margin} {
  foreach box $::trunk_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

proc clear_of_macros {x y margin} {
  if {![inside_macro $x $y $margin]} {
    return [list $x $y]
  }
  set moves {}
  foreach box $::trunk_macro_boxes {
    lassign $box x0 y0 x1 y1
    foreach move [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                    [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
      lassign $move move_x move_y
      if {![inside_macro $move_x $move_y $margin]} {
        lappend moves [list [expr {abs($move_x - $x) + abs($move_y - $y)}] $move_x $move_y]
      }
    }
  }
  return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
}

# Places one trunk buffer between net and a new net, and returns the new net and the buffer's place.
# The tree builder still finds each clock from its port and follows it through the controller and the design clock
# gates, and it balances all branches of one clock. Trunk buffers are marked as its own (source TIMING), so that it
# takes their nets as built and goes on below them. Tap buffers stay unmarked, so that each tap net gets a tree.
# Listing the taps with -clk_nets instead left every net behind a clock gate, and the other controllers' outputs,
# without a tree.
proc trunk_buffer {name net x y tap} {
  set block [ord::get_db_block]
  set trunk_master [[ord::get_db] findMaster $::env(OBA_TRUNK_BUFFER)]
  lassign [clear_of_macros $x $y [expr {2 * [$block getDbUnitsPerMicron]}]] x y
  set core [$block getCoreArea]
  set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [$trunk_master getWidth]))}]
  set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [$trunk_master getHeight]))}]
  set buffer [odb::dbInst_create $block $trunk_master $name]
  # A net named like its driver makes the written netlist illegal Verilog (run r20).
  set output [odb::dbNet_create $block [string map {clktrunk_ clktrunk_net_ clktap_ clktap_net_} $name]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {!$tap} {
    $buffer setSourceType TIMING
  }
  return [list $output $x $y]
}

# A branch of the trunk: repeaters from (x, y) every OBA_TRUNK_SPACING um to the centre of the loads, then a
# buffer there that splits the loads in two across their wider side, down to the taps.
set ::trunk_taps {}
set ::trunk_buffers 0
proc trunk_branch {net x y loads levels} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre $loads] to_x to_y
  set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set steps [expr {int(ceil($distance / ($::env(OBA_TRUNK_SPACING) * double($micron))))}]
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    lassign [trunk_buffer clktrunk_[incr ::trunk_buffers] $net \
               [expr {$x + ($to_x - $x) * $fraction}] [expr {$y + ($to_y - $y) * $fraction}] 0] net
  }
  if {$levels == 0} {
    lassign [trunk_buffer clktap_[llength $::trunk_taps] $net $to_x $to_y 1] tap
    foreach load $loads {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $tap
    }
    lappend ::trunk_taps $tap
    return
  }
  lassign [trunk_buffer clktrunk_[incr ::trunk_buffers] $net $to_x $to_y 0] net x y
  foreach half [split_loads $loads [expr {([llength $loads] + 1) / 2}]] {
    trunk_branch $net $x $y $half [expr {$levels - 1}]
  }
}

# trunk and taps
# The loads of the controller's gate (registers and design clock gates, the SRAMs are off by now) go to 2^levels
# taps, each at the centre of an equal share of them.
lassign [[$controller_gate findITerm GCLK] getAvgXY] found gate_x gate_y
trunk_branch $root $gate_x $gate_y [input_loads $root] $::env(OBA_TRUNK_LEVELS)
foreach tap $::trunk_taps {
  set driver [$tap getFirstOutput]
  lassign [$driver getAvgXY] found x y
  puts [format "trunk tap %s at (%.1f, %.1f) um: %d loads" [$tap getName] [expr {$x / double($micron)}] \
          [expr {$y / double($micron)}] [expr {[$tap getITermCount] - 1}]]
}
puts "trunk of $::env(OBA_TRUNK_CONTROLLER): $::trunk_buffers buffers, [llength $::trunk_taps] taps"

# trunk wiring rule
# Double spacing on every trunk net, from the controller's gate to the taps, at each layer's own width. Run r16's
# full route showed that the double width of runs r14 and r15 left Rect Only markers on M4 and M5 along the trunk's
# nets (185 after the first pass, 150 after the third), since the router did not mend the wide wires' joins with
# vias; the double width's lower resistance was never measured, as the trunk runs on M4 and M5 rather than M6 and M7.
create_ndr -name clock_trunk -spacing *2
set trunk_nets [list [$root getName]]
foreach inst [$block getInsts] {
  if {[string match clktrunk_* [$inst getName]] || [string match clktap_* [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm A] getNet] getName]
  }
}
foreach name [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net $name
}
