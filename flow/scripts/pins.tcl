# Pin placement
# South: the front-end bus in bit order from the west, east of the clk_fe-side
# macros, and the result stream in the south-east. West: clocks, resets, test
# controls and the register port, clk_core at the middle. East: scan chains,
# below the east macro column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr { double([$die xMin]) / $dbu }]
set die_y0 [expr { double([$die yMin]) / $dbu }]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set core_height [expr { $core_y1 - $core_y0 }]

# macros on the south and east core edges, within a track of them
set south_macros_east $core_x0
set east_macros_south $core_y1
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { abs([$box yMin] - [$core yMin]) < $dbu } {
    set south_macros_east [expr { max($south_macros_east, double([$box xMax]) / $dbu) }]
  }
  if { abs([$box xMax] - [$core xMax]) < $dbu } {
    set east_macros_south [expr { min($east_macros_south, double([$box yMin]) / $dbu) }]
  }
}

proc bus_bits { name } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp [format {^%s\[([0-9]+)\]$} $name] [$bterm getName] -> bit] } {
      lappend bits $bit
    }
  }
  return [lmap bit [lsort -integer $bits] { string cat $name "\[$bit\]" }]
}

# Pins go one pitch apart along an edge, from a start point in the given
# direction.
proc place_row { names edge start step } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set position $start
  foreach name $names {
    switch $edge {
      south { set location [list $position [expr { double([$die yMin]) / $dbu }]] ; set layer $::env(OBA_PIN_LAYER_VERTICAL) }
      west { set location [list [expr { double([$die xMin]) / $dbu }] $position] ; set layer $::env(OBA_PIN_LAYER_HORIZONTAL) }
      east { set location [list [expr { double([$die xMax]) / $dbu }] $position] ; set layer $::env(OBA_PIN_LAYER_HORIZONTAL) }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

# front end and result stream
set pitch $::env(OBA_PIN_PITCH_SOUTH)
set front_end [concat fe_valid [bus_bits fe_data]]
place_row $front_end south [expr { $south_macros_east + $pitch }] $pitch
set stream [concat [bus_bits res_tdata] res_tvalid res_tlast res_tready]
place_row $stream south [expr { $core_x1 - $pitch * [llength $stream] }] $pitch

# clocks, resets and test controls
set pitch $::env(OBA_PIN_PITCH_WEST)
set middle [expr { $core_y0 + $core_height / 2 }]
place_row {clk_core scan_clk rst_core_n} west $middle $pitch
place_row [concat test_mode scan_en [bus_bits test_capture_sel]] west [expr { $middle - 4 * $pitch }] [expr { -$pitch }]
place_row {clk_fe rst_fe_n} west [expr { $core_y0 + $core_height / 4 }] $pitch

# register port
set register_port [concat clk_reg rst_reg_n reg_req reg_we [bus_bits reg_addr] [bus_bits reg_wdata] reg_ack [bus_bits reg_rdata]]
place_row $register_port west [expr { $core_y1 - $pitch * [llength $register_port] }] $pitch

# scan chains
set chains {}
foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] {
  lappend chains $scan_in $scan_out
}
set chain_pitch [expr { min($pitch, ($east_macros_south - $core_y0 - 2 * $pitch) / [llength $chains]) }]
place_row $chains east [expr { $core_y0 + $pitch }] $chain_pitch
