# Clock tree completion and timing repair

# clock ports straight to their controllers' multiplexers
# The builder buffers each port's net down to the controller's multiplexer and enable flops, a few cells beside
# the pin; the two buffers ahead of clk_core's multiplexer took 39 ps (run r08). The multiplexer's input goes back
# on the port's net; the controller's own registers stay on the builder's buffers (in run r11, driven straight
# from the port, they broke the clock slew limit and the built-tree rule). Buffers left with no load go.
# scan_clk, an input that only shift mode clocks, keeps one buffer of its own at the port, which drives the three
# multiplexers (in run r11 the port met them with no buffer).
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach port {clk_core clk_fe clk_reg scan_clk} {
  set root [[$block findBTerm $port] getNet]
  set buffers {}
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [lsearch -glob $::env(OBA_CLOCK_CONTROLLERS) [lindex [split [$inst getName] .] 0]] < 0} {
        lappend buffers $inst
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $load
      }
    }
  }
  set moved 0
  foreach load $sinks {
    if {[$load getNet] ne $root && [string match *.u_mux.* [[$load getInst] getName]]} {
      $load disconnect
      $load connect $root
      incr moved
    }
  }
  # deepest first, so that a buffer whose loads have all gone leaves its driver without a load too
  set removed 0
  foreach buffer [lreverse $buffers] {
    set output [[$buffer getFirstOutput] getNet]
    if {$output ne "NULL" && $output ne $root && [$output getITermCount] > 1} {
      continue
    }
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && $output ne $root && [$output getITermCount] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  if {$port eq "scan_clk"} {
    set port_net [odb::dbNet_create $block scan_clk_buffered]
    $port_net setSigType CLOCK
    foreach load [$root getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $port_net
      }
    }
    set port_buffer [odb::dbInst_create $block $port_buffer_master scan_clk_receiver]
    [$port_buffer findITerm A] connect $root
    [$port_buffer findITerm Y] connect $port_net
    set port_box [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    $port_buffer setLocation \
      [expr { min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth]) }] \
      [expr { min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight]) }]
    $port_buffer setPlacementStatus PLACED
  }
  puts "clock port $port: $moved multiplexer inputs onto the port's net, $removed of [llength $buffers] buffers taken out"
}

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside the nearest buffer on the ungated tree that drives registers, fed
# from that buffer's input net. The SRAM's wire then loads no register branch (hung straight on the shared net,
# three SRAMs slowed one branch by 170 ps), and the SRAM is clocked about as early as the registers around it.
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

# enables of distant clock gates
# The tree builder clones a design clock gate to the middle of a distant group of its flops, and the clone's enable
# and test-enable pins stay on the original gate's nets. In run r24 one clone stood 214 um from the driver of its
# test-enable net and 203 um from that of its enable, and the routed test-enable wire reached 0.332 ns of slew at
# the slow corner against the 0.32 ns limit, beyond the margin of global routing's repair on estimated wires. Each
# design clock gate's input that lies more than OBA_GATE_INPUT_REACH um from its net's driver gets repeaters of its
# own, evenly spaced on the line between them, so that no stretch is longer than the reach.
set reach [expr {$::env(OBA_GATE_INPUT_REACH) * $micron}]
set repeater_master [[ord::get_db] findMaster $::env(OBA_GATE_INPUT_REPEATER)]
if {$repeater_master eq "NULL"} {
  error "no cell $::env(OBA_GATE_INPUT_REPEATER) for the clock gates' input repeaters"
}
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] ||
      [lsearch -exact $::env(OBA_CLOCK_CONTROLLERS) [lindex [split [$inst getName] .] 0]] >= 0} {
    continue
  }
  foreach pin_name {ENA SE} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
    if {$distance <= $reach} {
      continue
    }
    set stretches [expr {int(ceil($distance / double($reach)))}]
    $iterm disconnect
    set source $net
    for {set step 1} {$step < $stretches} {incr step} {
      incr repeaters
      set repeater [odb::dbInst_create $block $repeater_master gate_input_repeater_$repeaters]
      set repeated [odb::dbNet_create $block gate_input_net_$repeaters]
      [$repeater findITerm A] connect $source
      [$repeater findITerm Y] connect $repeated
      set fraction [expr {double($step) / $stretches}]
      $repeater setLocation [expr {int($driver_x + ($pin_x - $driver_x) * $fraction)}] \
        [expr {int($driver_y + ($pin_y - $driver_y) * $fraction)}]
      $repeater setPlacementStatus PLACED
      set source $repeated
    }
    $iterm connect $source
    puts [format "clock gate input %s/%s: %.1f um from its driver %s, %d repeaters" [$inst getName] $pin_name \
      [expr {$distance / double($micron)}] [$driver getName] [expr {$stretches - 1}]]
  }
}
puts "clock gate inputs repeated: $repeaters"

global_connect
detailed_placement

foreach inst $::oba_fixed_cells {
  $inst setPlacementStatus PLACED
}

# timing repair against the built tree
# Port budgets count from the registers' mean clock arrival, which exists only now: the constraints are read again,
# and once more after the balancing below has moved the arrivals.
set ::clock_tree_built 1
source $::env(OBA_FLOW_SDC)
set_propagated_clock [all_clocks]

# tree balancing from the built tree's arrivals: far leaf sinks, leaves, scan legs, SRAM clocks
source $::env(OBA_FLOW)/scripts/clock_balance.tcl

source $::env(OBA_FLOW_SDC)
set_propagated_clock [all_clocks]

# The exceptions below come after the last reading: with the scan data pins' exception in place, each path tag that
# the mean arrivals read lists all 22,000 of those pins, and such a reading had not ended after 12 minutes.
# The test inputs' bound (one clk_core period) reaches the clock pins and the builder's dummy loads through the
# controllers' multiplexers and the clock gates, and there it is a clock path, not data: in run r06 such endpoints
# were most of the setup misses ahead of repair. The gates' enable checks and the flops' data pins keep the bound.
set clock_network_outputs {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
  lappend clock_network_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
}
foreach controller $::env(OBA_CLOCK_CONTROLLERS) {
  lappend clock_network_outputs [get_pins $controller.u_mux.u_cell/Y]
}
set_false_path -setup -from [get_ports {test_mode scan_en test_capture_sel[*]}] -through $clock_network_outputs
# scan_clk runs only in shift, where scan_en selects each scan flop's SI. Its paths into their D pins cross the
# three trees, whose skew in shift is large, and would take thousands of hold buffers that no mode needs. In
# capture the functional clocks time those D pins.
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == D"]
set_false_path -hold -from [get_clocks scan_clk] -to $scan_data_pins

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

# slack after repair
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
