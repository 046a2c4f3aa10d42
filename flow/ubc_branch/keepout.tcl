# Keep-out around the SRAMs

# Rows are cut back by the halo on every side of a macro, so no cell is placed
# over its pin access or its grid connections.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Routing keep-out beside the SRAMs
# A macro that stands flush with the core leaves only the margin between it
# and the partition's edge, and the router takes that strip for a channel
# past the macro and overflows it. The strip is closed on the routing layers,
# within the die, since the abstract's obstruction follows it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo_y_dbu [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set strips {}
  if { [$box xMin] == [$core xMin] } {
    lappend strips [list [$die xMin] [expr {[$box yMin] - $halo_y_dbu}] [$box xMin] [expr {[$box yMax] + $halo_y_dbu}]]
  }
  if { [$box xMax] == [$core xMax] } {
    lappend strips [list [$box xMax] [expr {[$box yMin] - $halo_y_dbu}] [$die xMax] [expr {[$box yMax] + $halo_y_dbu}]]
  }
  if { [$box yMax] == [$core yMax] } {
    lappend strips [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    set y1 [expr {max($y1, [$die yMin])}]
    set y2 [expr {min($y2, [$die yMax])}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
  }
}
