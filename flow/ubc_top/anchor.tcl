# Cells fixed at a point for the global placer

# A cell goes to the free legal spot nearest to its target, counting only
# cells already fixed, and is marked FIRM. global_place.tcl releases every
# fixed cell after the global placement.

namespace eval anchor {
  variable rows {}
  variable taken {}
}

proc anchor::init {} {
  variable rows
  variable taken
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  }
  set taken [lrepeat [llength $rows] {}]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] != "FIRM" } {
      continue
    }
    set box [$inst getBBox]
    anchor::mark [$box xMin] [$box yMin] [$box xMax]
  }
}

proc anchor::mark { x1 y x2 } {
  variable rows
  variable taken
  set index 0
  foreach row $rows {
    lassign $row dbrow row_x1 row_y row_x2
    if { $row_y == $y && $x1 < $row_x2 && $x2 > $row_x1 } {
      lset taken $index [lsort -integer -index 0 [concat [lindex $taken $index] [list [list $x1 $x2]]]]
    }
    incr index
  }
}

# Nearest free start in one row for a cell of the given width, or -1
proc anchor::slot_in_row { index wanted width } {
  variable rows
  variable taken
  lassign [lindex $rows $index] dbrow row_x1 row_y row_x2 row_y2 site
  set candidates [list [expr {min(max($wanted, $row_x1), $row_x2 - $width)}]]
  foreach interval [lindex $taken $index] {
    lassign $interval x1 x2
    lappend candidates $x2 [expr {$x1 - $width}]
  }
  set best -1
  set best_distance -1
  foreach candidate $candidates {
    if { $candidate >= $wanted } {
      set x [expr {$row_x1 + (($candidate - $row_x1 + $site - 1) / $site) * $site}]
    } else {
      set x [expr {$row_x1 + (($candidate - $row_x1) / $site) * $site}]
    }
    if { $x < $row_x1 || $x + $width > $row_x2 } {
      continue
    }
    set free 1
    foreach interval [lindex $taken $index] {
      lassign $interval x1 x2
      if { $x < $x2 && $x + $width > $x1 } {
        set free 0
        break
      }
    }
    if { $free && ($best < 0 || abs($x - $wanted) < $best_distance) } {
      set best $x
      set best_distance [expr {abs($x - $wanted)}]
    }
  }
  return $best
}

proc anchor::place { inst target_x target_y } {
  variable rows
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set wanted [expr {$target_x - $width / 2}]

  set order {}
  set index 0
  foreach row $rows {
    lassign $row dbrow row_x1 row_y row_x2 row_y2
    lappend order [list [expr {abs(($row_y + $row_y2) / 2 - $target_y)}] $index]
    incr index
  }
  set best_cost -1
  foreach item [lsort -integer -index 0 $order] {
    lassign $item distance_y index
    if { $best_cost >= 0 && $distance_y >= $best_cost } {
      break
    }
    lassign [lindex $rows $index] dbrow row_x1 row_y row_x2 row_y2
    if { $row_y2 - $row_y != $height } {
      continue
    }
    set x [anchor::slot_in_row $index $wanted $width]
    if { $x < 0 } {
      continue
    }
    set cost [expr {$distance_y + abs($x - $wanted)}]
    if { $best_cost < 0 || $cost < $best_cost } {
      set best_cost $cost
      set best [list $x $row_y $dbrow]
    }
  }
  if { $best_cost < 0 } {
    utl::error FLW 960 "No free row near the target of [$inst getName]."
  }
  lassign $best x y dbrow
  $inst setOrient [$dbrow getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  anchor::mark $x $y [expr {$x + $width}]
  return $best_cost
}

# Flop whose D pin is on the net, if any
proc anchor::capture_flop { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "D" && [string match "sg13g2_*df*" [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}
