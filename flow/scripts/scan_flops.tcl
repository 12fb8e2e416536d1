# Scan flops in place of plain flops
# scan_replace stops on ASAP7, so each plain flop is rebuilt as its scan twin
# under the same name: DFFHQNxN becomes SDFHxN and DFFLQNxN SDFLxN, both with
# an inverted output, so D and QN keep their nets. SE follows the scan enable
# cell, which qualifies scan_en with test_mode. Until
# the chains are stitched, SI takes the flop's own QN, which loads each QN as a
# chain will. The clock controllers' registers and every flop with an
# asynchronous reset stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[[$block findInst u_scan_enable.u_cell] findITerm Y] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    continue
  }
  set name [$inst getName]
  set in_controller 0
  foreach controller $::env(OBA_CLOCK_CONTROLLERS) {
    if { [string match "$controller.*" $name] } {
      set in_controller 1
    }
  }
  if { $in_controller } {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDF$edge$drive$suffix]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}

puts "Scan flops: $swapped swapped, [llength $kept] controller flops kept"
