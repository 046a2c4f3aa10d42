# Decap cells in the free sites near the SRAMs and the clock buffers

# Decap cells that the finish stage placed after detailed routing broke rule
# M1.b of the kit's deck, because the router had already drawn its Metal1
# without them. They are placed here instead, before detailed routing, and
# each gap keeps TOP_DECAP_SPARE_SITES free sites at both ends for the
# antenna diodes that the router may still add and the hold ECO's buffers.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}

# Cells, widest first
set decaps {}
foreach name $::env(TOP_DECAP_CELLS) {
  set master [$db findMaster $name]
  lappend decaps [list [expr {[$master getWidth] / $site_width}] $master]
}
set decaps [lsort -integer -decreasing -index 0 $decaps]

# Areas that take decap
# The SRAMs' boxes grow by TOP_DECAP_SRAM_REACH, and the clock buffers
# and inverters by TOP_DECAP_CLOCK_REACH.
set sram_reach [expr {round($::env(TOP_DECAP_SRAM_REACH) * $dbu)}]
set clock_reach [expr {round($::env(TOP_DECAP_CLOCK_REACH) * $dbu)}]
set areas {}
set srams 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set reach -1
  if { [$master isBlock] && [string match "RM_IHPSG13_*" [$master getName]] } {
    set reach $sram_reach
    incr srams
  } elseif { [regexp {^sg13g2_(buf|inv)_} [$master getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set reach $clock_reach
        incr clock_cells
        break
      }
    }
  }
  if { $reach >= 0 } {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
puts "Decap: $srams SRAMs and $clock_cells clock buffers and inverters"

# Cells on each row, by row index
# The switched region and the closed channels count as taken, because no
# top cell may stand there.
set taken [dict create]
set closed {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach area $closed {
  lassign $area x1 y1 x2 y2
  set first [expr {max(0, ($y1 - $row_base) / $row_height)}]
  set last [expr {($y2 - $row_base - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken $index [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "NONE" } {
    continue
  }
  set box [$inst getBBox]
  set first [expr {([$box yMin] - $row_base) / $row_height}]
  set last [expr {([$box yMax] - $row_base - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken $index [list [$box xMin] [$box xMax]]
  }
}

# Decap in every gap that meets an area
set spare $::env(TOP_DECAP_SPARE_SITES)
set placed [dict create]
set free_sites 0
set used_sites 0
foreach row $rows {
  set row_box [$row getBBox]
  set index [expr {([$row_box yMin] - $row_base) / $row_height}]
  set origin [$row_box xMin]

  set spans {}
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    if { $y1 < [$row_box yMax] && $y2 > [$row_box yMin] } {
      lappend spans [list $x1 $x2]
    }
  }
  set spans [lsort -integer -index 0 $spans]

  set cells [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
  set cells [lsort -integer -index 0 $cells]
  lappend cells [list [$row_box xMax] [$row_box xMax]]
  set cursor $origin
  foreach cell $cells {
    lassign $cell cell_start cell_end
    set gap_first [expr {($cursor - $origin + $site_width - 1) / $site_width}]
    set gap_end [expr {(min($cell_start, [$row_box xMax]) - $origin) / $site_width}]
    set cursor [expr {max($cursor, $cell_end)}]
    if { $gap_end <= $gap_first } {
      continue
    }
    incr free_sites [expr {$gap_end - $gap_first}]

    set first [expr {$gap_first + $spare}]
    set end [expr {$gap_end - $spare}]
    foreach span $spans {
      lassign $span x1 x2
      set site [expr {max($first, ($x1 - $origin + $site_width - 1) / $site_width)}]
      set stop [expr {min($end, ($x2 - $origin) / $site_width)}]
      foreach decap $decaps {
        lassign $decap width master
        while { $site + $width <= $stop } {
          set inst [odb::dbInst_create $block $master "DECAP_[dict size $placed]"]
          $inst setOrient [$row getOrient]
          $inst setLocation [expr {$origin + $site * $site_width}] [$row_box yMin]
          $inst setPlacementStatus FIRM
          dict set placed [$inst getName] [$master getName]
          incr used_sites $width
          incr site $width
        }
      }
      set first [expr {max($first, $site)}]
    }
  }
}

# Supplies and legality
global_connect
check_placement -verbose

set counts [dict create]
dict for {name master} $placed {
  dict incr counts $master
}
dict for {master count} $counts {
  puts "Decap: $count $master"
}
puts [format "Decap: %d of %d free sites in the rows taken (%.1f%%)" $used_sites $free_sites \
  [expr {$free_sites > 0 ? 100.0 * $used_sites / $free_sites : 0}]]
