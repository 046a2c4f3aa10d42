# After detailed placement

# Cells added by repair join their supplies, and the grid is checked with
# every cell on its row.
global_connect
foreach net_name {VDD_AON VDD_SW VSS} {
  check_power_grid -net $net_name
}

# No top cell in the switched region or in a closed channel
set block [ord::get_db_block]
set closed {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach area $closed {
    lassign $area x1 y1 x2 y2
    if { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
      lappend intruders [$inst getName]
      break
    }
  }
}
if { [llength $intruders] > 0 } {
  utl::error FLW 991 "[llength $intruders] cells stand in the switched region or a closed channel, such as [lindex $intruders 0]."
}

# DEF of the placed top, for the floorplan check and the pictures
write_def $::env(RESULTS_DIR)/3_place.def

# Pair clamps stay where detailed placement left them
# The anchors put each clamp right below its partition pin, but the later
# legalizations of the clock tree, the repairs and the hold ECO, with decap
# in the rows, moved one 44 um away, past TOP_CLAMP_REACH.
set clamps_fixed 0
foreach inst [$block getInsts] {
  if { [string match "u_clamp*" [$inst getName]] && [$inst isDoNotTouch] } {
    $inst setPlacementStatus FIRM
    incr clamps_fixed
  }
}
puts "Clamps: $clamps_fixed gates fixed after detailed placement"
