# After the grid

# VSS across the region edge
# The grid builder keeps the switched region's straps apart from the rest,
# so each VSS strap on TopMetal2 is bridged over the gap at the region's
# west edge to its continuation in the region. The VDD straps stay split.

set block [ord::get_db_block]
set region [[$block findRegion VDD_SW_region] getBoundaries]
set region_west [[lindex $region 0] xMin]
set region_south [[lindex $region 0] yMin]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set net [$block findNet VSS]

set west_ends {}
set east_starts {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] || [$box getTechLayer] != $layer || [$box yMin] < $region_south } {
      continue
    }
    if { [$box xMax] <= $region_west } {
      dict set west_ends [$box yMin] [list [$box xMax] [$box yMax]]
    } elseif { [$box xMin] >= $region_west } {
      dict set east_starts [$box yMin] [$box xMin]
    }
  }
}

set bridge [odb::dbSWire_create $net ROUTED]
set joined 0
dict for {y start} $east_starts {
  if { ![dict exists $west_ends $y] } {
    utl::error FLW 971 [format "The VSS strap at y = %.2f um in the switched region has no strap to join west of it." \
      [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  }
  lassign [dict get $west_ends $y] end y_top
  odb::dbSBox_create $bridge $layer $end $y $start $y_top STRIPE
  incr joined
}
puts "VSS: $joined TopMetal2 straps joined across the west edge of the switched region"

# Chip grid taps
# The chip grid feeds the TopMetal2 straps at evenly spaced points: VDD_AON
# on a 2 x 2 array over the west half, VDD_SW on a 2 x 2 array over the
# switched region, VSS on a 3 x 2 array over the whole die. The rows of the
# arrays lie over the middle of the strip and of the partition row (for
# VDD_SW at a quarter and three quarters of the row), because the strip and
# the row are joined only through the channels' TopMetal1 pairs. Each point
# is moved to the centre line of the nearest strap of its net, and the list
# is written for the sign-off configuration.
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set strip_middle [expr {([$core yMin] + $region_south) / 2}]
set row_middle [expr {($region_south + [$core yMax]) / 2}]
set row_quarter [expr {$region_south + ([$core yMax] - $region_south) / 4}]
set row_three_quarters [expr {$region_south + 3 * ([$core yMax] - $region_south) / 4}]
set nominal [list \
  VDD_AON [list [expr {$width / 8}] [expr {3 * $width / 8}]] [list $strip_middle $row_middle] \
  VDD_SW  [list [expr {5 * $width / 8}] [expr {7 * $width / 8}]] [list $row_quarter $row_three_quarters] \
  VSS     [list [expr {$width / 6}] [expr {$width / 2}] [expr {5 * $width / 6}]] [list $strip_middle $row_middle] \
]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(REPORTS_DIR)/grid_taps.csv w]
puts $record "net,layer,x_um,y_um"
foreach {net_name xs ys} $nominal {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $layer && [$box getDX] > [$box getDY] } {
        lappend straps $box
      }
    }
  }
  foreach x $xs {
    foreach y $ys {
      set best ""
      foreach box $straps {
        if { [$box xMin] <= $x && [$box xMax] >= $x } {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          if { $best == "" || abs($centre - $y) < abs($best - $y) } {
            set best $centre
          }
        }
      }
      if { $best == "" } {
        utl::error FLW 972 [format "No %s strap on TopMetal2 passes x = %.2f um." $net_name [expr {double($x) / $dbu}]]
      }
      puts $record [format "%s,TopMetal2,%.2f,%.2f" $net_name [expr {double($x) / $dbu}] [expr {double($best) / $dbu}]]
    }
  }
}
close $record
puts "Grid taps written to $::env(REPORTS_DIR)/grid_taps.csv"
