# delay chains on the scan legs of the shorter trees, ahead of the controllers' multiplexers
# env SCAN_LEG_DELAY: {controller count ...}; SCAN_LEG_CELL: buffer master
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SCAN_LEG_CELL)]
foreach {controller count} $::env(SCAN_LEG_DELAY) {
  set mux [$block findInst $controller.u_mux.u_cell]
  set pin [$mux findITerm A1]
  set net [$pin getNet]
  set loc [$mux getLocation]
  for {set i 0} {$i < $count} {incr i} {
    set buf [odb::dbInst_create $block $master scan_leg_${controller}_$i]
    set out [odb::dbNet_create $block scan_leg_${controller}_net_$i]
    $out setSigType CLOCK
    $buf setLocation {*}$loc
    $buf setPlacementStatus PLACED
    [$buf findITerm A] connect $net
    [$buf findITerm Y] connect $out
    set net $out
  }
  $pin disconnect
  $pin connect $net
  puts "scan leg of $controller: $count x $::env(SCAN_LEG_CELL)"
}
global_connect
detailed_placement
