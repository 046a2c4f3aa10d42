# SRAM rows

# The state SRAM sits flush with the north-east corner of the core. The two
# coefficient SRAMs follow in rows below it, the first flush west and the
# second flush east, so that the logic bands under the macros join beside
# them. Every macro keeps its pins on the south edge (R0), facing its band.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set state_macros {}
set coef_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match "RM_IHPSG13_1P_64x64_*" $master_name] } {
    lappend state_macros $inst
  } elseif { [string match "RM_IHPSG13_1P_256x48_*" $master_name] } {
    lappend coef_macros $inst
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 901 "Macro [$inst getName] ($master_name) has no place in the floorplan."
  }
}
if { [llength $state_macros] != 1 || [llength $coef_macros] != 2 } {
  utl::error FLW 902 "Expected one state SRAM and two coefficient SRAMs,\
    found [llength $state_macros] and [llength $coef_macros]."
}
set coef_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coef_macros]

# Halo on each side plus the logic band below each pin edge
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set gap [expr {round(($::env(BRANCH_MACRO_BAND) + 2 * $halo_y) * $dbu)}]

proc snap_down_to_row { y base row_height } {
  return [expr {$base + (($y - $base) / $row_height) * $row_height}]
}

proc put_macro { inst x y } {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Macro %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# State SRAM against the north edge
set state [lindex $state_macros 0]
set state_master [$state getMaster]
set state_x [expr {[$core xMax] - [$state_master getWidth]}]
set state_y [expr {[$core yMax] - [$state_master getHeight]}]
put_macro $state $state_x $state_y

# First coefficient SRAM, west
set upper [lindex $coef_macros 0]
set upper_master [$upper getMaster]
set upper_y [snap_down_to_row [expr {$state_y - $gap - [$upper_master getHeight]}] \
  [$core yMin] $row_height]
put_macro $upper [$core xMin] $upper_y

# Second coefficient SRAM, east
set lower [lindex $coef_macros 1]
set lower_master [$lower getMaster]
set lower_x [expr {[$core xMax] - [$lower_master getWidth]}]
set lower_y [snap_down_to_row [expr {$upper_y - $gap - [$lower_master getHeight]}] \
  [$core yMin] $row_height]
if { $lower_y - [$core yMin] < $gap } {
  utl::error FLW 903 "The core is too low for three SRAM rows and their bands."
}
put_macro $lower $lower_x $lower_y

# Read capture registers
# The register behind each SRAM output is placed in the first two rows under
# the macro's halo, right below its pin, and fixed for global placement. The
# clock-to-output of the SRAM leaves about 1.2 ns of the period, too little
# for a wire that the placer would stretch towards the register's loads.
# The net from pin to register is marked don't-touch: the SRAM's Liberty
# gives its outputs a capacitance limit of 6.4e-14 pF, which no wire meets,
# and repair would otherwise put a buffer in front of every register.

proc capture_rows { macro halo_y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {[[$macro getBBox] yMin] - round($halo_y * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $limit } {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  return [list [lindex $rows 0 1] [lindex $rows 1 1]]
}

set capture_count 0
set uncaptured {}
foreach macro [concat $state_macros $coef_macros] {
  set targets {}
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set register ""
    foreach load [[$iterm getNet] getITerms] {
      if { [[$load getMTerm] getName] == "D" && [[$load getInst] isPlaced] == 0 } {
        set register [$load getInst]
      }
    }
    if { $register == "" } {
      lappend uncaptured "[$macro getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend targets [list $pin_x $register]
    [$iterm getNet] setDoNotTouch 1
  }

  set rows [capture_rows $macro $halo_y]
  set next_free {}
  foreach row $rows {
    lappend next_free [[$row getBBox] xMin]
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  foreach target [lsort -integer -index 0 $targets] {
    lassign $target pin_x register
    set width [[$register getMaster] getWidth]
    set row_box [[lindex $rows 0] getBBox]
    set wanted [expr {(($pin_x - $width / 2) / $site_width) * $site_width}]
    set wanted [expr {min(max($wanted, [$row_box xMin]), [$row_box xMax] - $width)}]

    # The row that is free at the pin, else the one that frees first
    set choice -1
    foreach index {0 1} {
      if { $choice < 0 && [lindex $next_free $index] <= $wanted } {
        set choice $index
      }
    }
    if { $choice < 0 } {
      set choice [expr {[lindex $next_free 1] < [lindex $next_free 0] ? 1 : 0}]
    }
    set x [expr {max($wanted, [lindex $next_free $choice])}]
    if { $x + $width > [$row_box xMax] } {
      utl::error FLW 905 "No room for the read capture registers of [$macro getName]."
    }

    set row [lindex $rows $choice]
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    lset next_free $choice [expr {$x + $width}]
    incr capture_count
  }
}
puts "Read capture: $capture_count registers placed at their SRAM pins"
if { [llength $uncaptured] > 0 } {
  utl::warn FLW 904 "[llength $uncaptured] SRAM outputs drive no register directly, such as [lindex $uncaptured 0]."
}
