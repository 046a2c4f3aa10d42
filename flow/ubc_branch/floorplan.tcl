# Core size from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(BRANCH_START_UTILIZATION) / 100.0}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# Whole sites across and whole rows up, so that no area is lost to snapping
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# The margin keeps the rails, the SRAM straps and the south pins off the
# partition's edge, so that only the TopMetal1 straps become supply pins
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Record for the floorplan check
set record [open $::env(REPORTS_DIR)/floorplan_size.json w]
puts $record "{"
puts $record [format "  \"synth_cell_area_um2\": %.1f," $cell_area]
puts $record [format "  \"synth_macro_area_um2\": %.1f," $macro_area]
puts $record [format "  \"core_width_um\": %.3f," $core_width]
puts $record [format "  \"core_height_um\": %.3f," $core_height]
puts $record [format "  \"die_width_um\": %.3f," $die_width]
puts $record [format "  \"die_height_um\": %.3f" $die_height]
puts $record "}"
close $record
