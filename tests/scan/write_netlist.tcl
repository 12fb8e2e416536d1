# Netlist of a flow database for the shift simulation
read_db $::env(SCAN_INPUT)
set block [ord::get_db_block]

# cells by master
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

# physical-only masters
# Taps, fillers and decaps have no signal pins, so they are left out of the netlist. Every other cell is written
# and counted, and the bench generator finds each of these counts again in the netlist.
set db [ord::get_db]
set physical {}
set table [open $::env(CELL_TABLE) w]
dict for { name count } $counts {
  set signals 0
  foreach mterm [[$db findMaster $name] getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend physical $name
    puts $table "$name $count physical"
  } else {
    puts $table "$name $count logic"
  }
}
close $table

write_verilog -remove_cells $physical $::env(NETLIST)

set removed 0
foreach name $physical {
  incr removed [dict get $counts $name]
}
puts "Netlist: [expr { [llength [$block getInsts]] - $removed }] cells written, $removed physical-only cells left out"
