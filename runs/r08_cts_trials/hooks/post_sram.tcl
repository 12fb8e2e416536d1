# Clock tree completion and timing repair

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside the nearest buffer on the ungated tree that drives registers, fed
# from that buffer's input net. The SRAM's wire then loads no register branch (hung straight on the shared net,
# three SRAMs slowed one branch by 170 ps), and the SRAM is clocked about as early as the registers around it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach entry $::oba_sram_clocks {
  lassign $entry inst_name root_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nets [list [$block findNet $root_name]]
  set chosen_net [lindex $nets 0]
  set chosen_buffer NULL
  set chosen_distance inf

  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set buffer [$load getInst]
      if {![$load isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set output [[$buffer getFirstOutput] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      set leaf 0
      foreach sink [$output getITerms] {
        set sink_master [[[$sink getInst] getMaster] getName]
        if {[$sink isInputSignal] && ![string match BUF* $sink_master] && ![string match ICG* $sink_master]} {
          set leaf 1
        }
      }
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]
      if {$leaf && $distance < $chosen_distance} {
        set chosen_net $net
        set chosen_buffer $buffer
        set chosen_distance $distance
      }
    }
  }

  incr index
  set sram_buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set sram_net [odb::dbNet_create $block clknet_sram_$index]
  $sram_net setSigType CLOCK
  if {$chosen_buffer ne "NULL"} {
    $sram_buffer setLocation {*}[$chosen_buffer getLocation]
  } else {
    $sram_buffer setLocation $pin_x $pin_y
  }
  $sram_buffer setPlacementStatus PLACED
  [$sram_buffer findITerm A] connect $chosen_net
  [$sram_buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  puts "SRAM clock $inst_name/clk from [$chosen_net getName], [format %.1f [expr {$chosen_distance / double($micron)}]] um from its register buffer"
}
global_connect
detailed_placement

foreach inst $::oba_fixed_cells {
  $inst setPlacementStatus PLACED
}
