# Die and core from the partition abstract

# The four partitions stand in one row against the north core edge with a
# channel between neighbours, and the south strip takes what the 3:1 die
# leaves below them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(TOP_PARTITION_CELL) } {
    lappend partitions $inst
  }
}
if { [llength $partitions] != 4 } {
  utl::error FLW 940 "Expected four $::env(TOP_PARTITION_CELL) instances, found [llength $partitions]."
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Channels and margins in whole sites and rows
set channel [expr {ceil($::env(TOP_CHANNEL) / $site_width) * $site_width}]
set margin_x [expr {ceil($::env(TOP_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(TOP_MARGIN) / $row_height) * $row_height}]

set core_width [expr {4 * $partition_width + 3 * $channel}]
set die_width [expr {$core_width + 2 * $margin_x}]

# The strip is rounded to whole rows, so the ratio misses 3:1 by less than a row
set strip_height [expr {$die_width / $::env(TOP_ASPECT_RATIO) - 2 * $margin_y - $partition_height}]
set strip_height [expr {round($strip_height / $row_height) * $row_height}]
set core_height [expr {$partition_height + $strip_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] != $::env(TOP_PARTITION_CELL) } {
    set sram_height [expr {max($sram_height, double([$master getHeight]) / $dbu)}]
  }
}
set strip_needed [expr {$sram_height + $::env(TOP_SRAM_BAND)}]
if { $strip_height < $strip_needed } {
  utl::error FLW 941 [format "The south strip of %.2f um is lower than the %.2f um that the grant SRAMs and their logic band need." \
    $strip_height $strip_needed]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Floorplan: partition %.2f x %.2f um, channel %.2f um, strip %.2f um, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1)" \
  $partition_width $partition_height $channel $strip_height $core_width $core_height \
  $die_width $die_height [expr {$die_width / $die_height}]]

set record [open $::env(REPORTS_DIR)/floorplan_size.json w]
puts $record "{"
puts $record [format "  \"partition_width_um\": %.3f," $partition_width]
puts $record [format "  \"partition_height_um\": %.3f," $partition_height]
puts $record [format "  \"channel_um\": %.3f," $channel]
puts $record [format "  \"strip_height_um\": %.3f," $strip_height]
puts $record [format "  \"core_width_um\": %.3f," $core_width]
puts $record [format "  \"core_height_um\": %.3f," $core_height]
puts $record [format "  \"die_width_um\": %.3f," $die_width]
puts $record [format "  \"die_height_um\": %.3f" $die_height]
puts $record "}"
close $record
