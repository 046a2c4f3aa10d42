# Partitions and grant SRAMs

# The partitions stand west to east in name order against the north core
# edge, pins down (R0) towards the strip, with equal channels between them.
# The two grant SRAMs sit flush with the south core edge on either side of
# the die's centre line, mirrored (MX) so that their pins face north, with
# the grant pins in the gap between them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [$master getName] == $::env(TOP_PARTITION_CELL) } {
    lappend partitions $inst
  } elseif { [string match "RM_IHPSG13_1P_256x64_*" [$master getName]] } {
    lappend srams $inst
  } else {
    utl::error FLW 942 "Macro [$inst getName] ([$master getName]) has no place in the floorplan."
  }
}
if { [llength $partitions] != 4 || [llength $srams] != 2 } {
  utl::error FLW 943 "Expected four partitions and two grant SRAMs, found\
    [llength $partitions] and [llength $srams]."
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set srams [lsort -command $by_name $srams]

proc put_macro { inst orient x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Partition row
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [$partition_master getWidth]
set channel [expr {([$core dx] - 4 * $partition_width) / 3}]
set row_y [expr {[$core yMax] - [$partition_master getHeight]}]
set x [$core xMin]
foreach partition $partitions {
  put_macro $partition R0 $x $row_y
  set x [expr {$x + $partition_width + $channel}]
}

# Grant SRAMs
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set half_gap [expr {round($::env(TOP_GRANT_GAP) * $dbu / 2)}]
set west_x [expr {$centre - $half_gap - $sram_width}]
set west_x [expr {[$core xMin] + (($west_x - [$core xMin]) / $site_width) * $site_width}]
set east_x [expr {$centre + $half_gap}]
set east_x [expr {[$core xMin] + (($east_x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
put_macro [lindex $srams 0] MX $west_x [$core yMin]
put_macro [lindex $srams 1] MX $east_x [$core yMin]
