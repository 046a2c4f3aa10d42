# Supplies

# VDD_SW feeds the switched partitions, VDD_AON the other two, the SRAMs
# and every top cell, and VSS is shared. The switched partitions' rule comes
# first because the first rule that matches a pin decides its net.
foreach name $::env(TOP_SWITCHED_PARTITIONS) {
  add_global_connection -net VDD_SW -inst_pattern "^${name}\$" -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD!$}
add_global_connection -net VDD_AON -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect

set block [ord::get_db_block]
foreach name $::env(TOP_SWITCHED_PARTITIONS) {
  set net [[[$block findInst $name] findITerm VDD] getNet]
  if { $net == "NULL" || [$net getName] != "VDD_SW" } {
    utl::error FLW 970 "$name/VDD is not on VDD_SW."
  }
}

# Switched region
# It covers the partition row from the west edge of the first switched
# partition to the east core edge. The supply split lies on that edge, so
# the output channel west of it stays on VDD_AON.
set core [$block getCoreArea]
set first_switched [[$block findInst [lindex $::env(TOP_SWITCHED_PARTITIONS) 0]] getBBox]
set region [odb::dbRegion_create $block VDD_SW_region]
odb::dbBox_create $region [$first_switched xMin] [$first_switched yMin] [$core xMax] [$core yMax]

set_voltage_domain -name CORE -power VDD_AON -ground VSS
set_voltage_domain -name SWITCHED -region VDD_SW_region -power VDD_SW -ground VSS

proc um { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc wrap { value period } {
  return [expr {$value - floor($value / $period) * $period}]
}

# Offsets count from the core edge to the centre line of the first strap.

# TopMetal1 straps
# A VSS and VDD_AON pair repeats a whole number of times per partition and
# channel, with one pair centred in each channel. The pairs in the strip
# take the Metal1 rails up to TopMetal2, and the pairs in the channels west
# of the switched region join the strip's TopMetal2 straps to those over the
# partition row.
set channel_west [[[$block findInst [lindex $::env(TOP_OUTPUT_CHANNEL) 0]] getBBox] xMin]
set partition_pitch [um [expr {[$first_switched xMin] - $channel_west}]]
set channel_centre [expr {([um [[[$block findInst [lindex $::env(TOP_OUTPUT_CHANNEL) 0]] getBBox] xMax]] + \
  [um [$first_switched xMin]]) / 2.0 - [um [$core xMin]]}]
set tm1_width 4.0
set tm1_spacing 4.0
set tm1_pitch [expr {round($partition_pitch / round($partition_pitch / 60.0) * 100.0) / 100.0}]
set tm1_offset [wrap [expr {$channel_centre - ($tm1_width + $tm1_spacing) / 2.0}] $tm1_pitch]

# TopMetal2 straps
# Pairs of VDD and VSS over the whole die, with the south edge of the
# partition row in the middle of a gap between two straps. The switched
# region's straps keep the same phase, so that its VSS straps continue
# those of the core grid.
set tm2_width 10.0
set tm2_pitch 40.0
set tm2_spacing [expr {$tm2_pitch / 2.0 - $tm2_width}]
set row_south [expr {[um [$first_switched yMin]] - [um [$core yMin]]}]
set tm2_offset [wrap [expr {$row_south + ($tm2_spacing + $tm2_width) / 2.0}] [expr {$tm2_pitch / 2.0}]]
set tm2_region_offset [wrap [expr {$tm2_offset - $row_south}] $tm2_pitch]

# Top grid
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid top_grid -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

define_pdn_grid -name switched_grid -voltage_domains SWITCHED -pins TopMetal2
add_pdn_stripe -grid switched_grid -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset $tm2_region_offset -extend_to_boundary

# Partitions
# Their supply pins are TopMetal1 straps, which the TopMetal2 straps cross.
set always_on {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(TOP_PARTITION_CELL) && [$inst getName] ni $::env(TOP_SWITCHED_PARTITIONS) } {
    lappend always_on "^[$inst getName]\$"
  }
}
set switched {}
foreach name $::env(TOP_SWITCHED_PARTITIONS) {
  lappend switched "^${name}\$"
}
define_pdn_grid -name always_on_partitions -macro -instances $always_on -voltage_domains CORE
add_pdn_connect -grid always_on_partitions -layers {TopMetal1 TopMetal2}
define_pdn_grid -name switched_partitions -macro -instances $switched -voltage_domains SWITCHED
add_pdn_connect -grid switched_partitions -layers {TopMetal1 TopMetal2}

# Grant SRAMs
# Metal5 straps cross the Metal4 supply columns, and the TopMetal1 straps of
# the top grid pick them up. The offset keeps every strap clear of the ends
# of the columns of the mirrored macro.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -spacing 6.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
