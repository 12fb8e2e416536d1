# Macro placement
# Every fakeram has its pins on its west edge (M4), read data at the south
# end. R0 faces them west and MY east; the north edge of each macro holds
# address, control and clock pins. Stacked macros keep OBA_MACRO_STACK_GAP
# between them, which the rows' halo leaves empty.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

# Macros are found by master and by a part of their flattened instance name,
# which the database spells with escaped brackets.
proc find_macro { master_name part } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [[$inst getMaster] getName] == $master_name && [string first $part $name] >= 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one $master_name named *$part*, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set frame_store {}
foreach bank {0 1} {
  foreach ram {0 1 2 3} {
    lappend frame_store [find_macro fakeram_256x128 "u_frame_store.g_bank\[$bank\].g_ram\[$ram\].u_ram.u_macro"]
  }
}
set east_column [list \
  [find_macro fakeram_256x64 u_attribution.u_modem_ram.u_macro] \
  [find_macro fakeram_256x64 u_estimator.u_coef_ram.u_macro] \
  [find_macro fakeram7_128x64 "u_hypothesis.g_error_ram\[0\].u_ram.u_macro"] \
  [find_macro fakeram7_128x64 "u_hypothesis.g_error_ram\[1\].u_ram.u_macro"]]
set west_stack [list \
  [find_macro fakeram_256x64 "u_ingest.u_energy_store.g_ram\[0\].u_ram.u_macro"] \
  [find_macro fakeram_256x64 "u_ingest.u_energy_store.g_ram\[1\].u_ram.u_macro"] \
  [find_macro fakeram7_128x64 u_energy_fifo.u_ram.u_macro]]
set east_stack [list \
  [find_macro fakeram_256x64 "u_ingest.u_energy_store.g_ram\[2\].u_ram.u_macro"] \
  [find_macro fakeram_256x64 "u_ingest.u_energy_store.g_ram\[3\].u_ram.u_macro"] \
  [find_macro fakeram7_128x64 u_window_fifo.u_ram.u_macro]]

# widths and channels
# The frame store's channels hold the buffers for its pins and get the full
# width. Where the clk_fe-side columns reach up beside the frame store, the
# row must hold both. If it is too narrow for every channel at full width, the
# east column's channel, the clk_fe-side channel and the west strip give way
# first, down to the keep-out that tap rows need, and the frame store's
# channels last.
lassign [macro_size [lindex $frame_store 0]] frame_width frame_height
set column_width [lindex [macro_size [lindex $east_column 0]] 0]
set stack_width [lindex [macro_size [lindex $west_stack 0]] 0]
set stack_height 0.0
foreach inst $west_stack {
  set stack_height [expr { $stack_height + [lindex [macro_size $inst] 1] }]
}
set stack_gap $::env(OBA_MACRO_STACK_GAP)
set stack_height [expr { $stack_height + ([llength $west_stack] - 1) * $stack_gap }]
set channel $::env(OBA_MACRO_CHANNEL)
set keepout $::env(OBA_MACRO_KEEPOUT)
set frame_bottom [expr { $core_y1 - $frame_height }]
set beside [expr { $core_y0 + $stack_height + $keepout > $frame_bottom }]

set east_channel $channel
set stack_channel $channel
set west_strip $channel
set frame_channel $channel
set row_width [expr { 8 * $frame_width + 4 * $frame_channel + $east_channel + $column_width }]
if { $beside } {
  set row_width [expr { $row_width + $west_strip + 2 * $stack_width + $stack_channel }]
}
set shortfall [expr { $row_width - ($core_x1 - $core_x0) }]
foreach gap [expr { $beside ? {east_channel stack_channel west_strip} : {east_channel} }] {
  set cut [expr { max(0.0, min($shortfall, $channel - $keepout)) }]
  set $gap [expr { [set $gap] - $cut }]
  set shortfall [expr { $shortfall - $cut }]
}
if { $shortfall > 0 } {
  set frame_channel [expr { $channel - $shortfall / 4.0 }]
  utl::warn FLW 902 [format "Frame store channels narrowed to %.2f um to fit the outline" $frame_channel]
}
if { $frame_channel < $keepout } {
  utl::error FLW 903 [format "Core %.1f um wide is too narrow for the macro rows" [expr { $core_x1 - $core_x0 }]]
}

# A gap narrower than the keep-out between the clk_fe-side columns and the
# frame store would leave short rows without taps: it goes to the west strip.
set gap [expr { -$shortfall }]
if { $beside && $gap > 0 && $gap < $keepout } {
  set west_strip [expr { $west_strip + $gap }]
}

# east column, stacked down from the north-east corner, pins west
set x [expr { $core_x1 - $column_width }]
set y [expr { $core_y1 + $stack_gap }]
foreach inst $east_column {
  set y [expr { $y - $stack_gap - [lindex [macro_size $inst] 1] }]
  place_at $inst $x $y R0
}
set column_west $x

# frame store, alone in the north row
# Pairs face a shared channel and abut back to back; bank 0 is west of bank 1.
set x [expr { $column_west - $east_channel - 4 * (2 * $frame_width + $frame_channel) }]
foreach {facing_east facing_west} $frame_store {
  place_at $facing_east $x $frame_bottom MY
  place_at $facing_west [expr { $x + $frame_width + $frame_channel }] $frame_bottom R0
  set x [expr { $x + 2 * $frame_width + $frame_channel }]
}
set frame_west [expr { $column_west - $east_channel - 4 * (2 * $frame_width + $frame_channel) }]

# clk_fe-side macros, two columns of three on the south edge
# Energy memories at the bottom, the FIFO memories on top toward the frame
# store; the columns face a shared channel.
set stack_west [expr { $core_x0 + $west_strip }]
set y $core_y0
foreach west $west_stack east $east_stack {
  place_at $west $stack_west $y MY
  place_at $east [expr { $stack_west + $stack_width + $stack_channel }] $y R0
  set y [expr { $y + [lindex [macro_size $west] 1] + $stack_gap }]
}
set stack_top [expr { $y - $stack_gap }]

foreach inst [concat $frame_store $east_column $west_stack $east_stack] {
  $inst setPlacementStatus FIRM
}

# channel mouths
# Soft blockages keep the global placer's logic out of the open ends of the
# channels, where the pins' wires leave; repair buffers may still go there.
proc soft_blockage { x0 y0 x1 y1 } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $blockage setSoft
}
set mouth $::env(OBA_CHANNEL_MOUTH)
for { set pair 0 } { $pair < 4 } { incr pair } {
  set x [expr { $frame_west + $pair * (2 * $frame_width + $frame_channel) + $frame_width }]
  soft_blockage $x $frame_bottom [expr { $x + $frame_channel }] [expr { $frame_bottom + $mouth }]
}
set x [expr { $stack_west + $stack_width }]
soft_blockage $x [expr { $stack_top - $mouth }] [expr { $x + $stack_channel }] $stack_top

puts [format "Macro channels: frame store %.2f, east column %.2f, clk_fe side %.2f, west strip %.2f um" \
  $frame_channel $east_channel $stack_channel $west_strip]
