# Keep-outs

# Rows are cut back by the halo around every macro, so that no cell covers
# a macro's pin access or its grid connections.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The macro placer leaves soft blockages over the halos and the channels even
# when every macro is fixed, and they would keep the skid logic out of the
# output channel. The cut rows do their work, so they are removed.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
  }
}

# Channels
# No top cell stands in a channel, and the closed channels lose their rows,
# so that no VDD_AON rail or rail via lies there (the one between branches 2
# and 3 is inside the VDD_SW region) and each gets a hard blockage. The
# output channel carries only the output bus, because its 30 um hold about
# 117 tracks across at these layer adjustments and the skid logic at the
# north pins brought some 150 nets into it. Its registers stand at its mouth
# in the strip.
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(TOP_PARTITION_CELL) } {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]

for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
  set west [[lindex $partitions $index 1] getBBox]
  set east [[lindex $partitions [expr {$index + 1}] 1] getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] && [$box yMin] >= [$west yMin] } {
      odb::dbRow_destroy $row
    }
  }
  create_blockage -region [list [expr {double([$west xMax]) / $dbu}] [expr {double([$west yMin]) / $dbu}] \
    [expr {double([$east xMin]) / $dbu}] [expr {double([$west yMax]) / $dbu}]]
  puts [format "Closed the channel from %.2f to %.2f um" [expr {double([$west xMax]) / $dbu}] \
    [expr {double([$east xMin]) / $dbu}]]
}
