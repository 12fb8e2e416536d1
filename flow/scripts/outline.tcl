# Die and core outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# core
# Height is a whole number of rows and width a whole number of sites, both
# rounded up, so utilization ends just under the target.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]
set aspect $::env(OBA_ASPECT)
set core_area [expr { ($cell_area + $macro_area) / ($::env(OBA_UTILIZATION) / 100.0) }]
set rows [expr { int(ceil(sqrt($core_area / $aspect) / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set core_width [expr { int(ceil($aspect * $core_height / $site_width)) * $site_width }]

# die
# Margins of four rows and the matching width keep the die at the same aspect.
set margin_y [expr { 4 * $row_height }]
set margin_x [expr { $aspect * $margin_y }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
