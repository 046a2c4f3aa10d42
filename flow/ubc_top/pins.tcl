# Pin zones

# Samples enter on the west edge in the strip's height, with clk_dsp below
# them at the southwest corner. Ring, TAP, test, reset and the top's own scan
# pins take the west part of the south edge, the grant stream the gap
# between the grant SRAMs, and the output stream the north edge over the
# output channel. A port that falls in no zone stops the flow.

set block [ord::get_db_block]
proc um { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set strip_top [um [[[$block findInst [lindex $::env(TOP_OUTPUT_CHANNEL) 0]] getBBox] yMin]]
set output_west [um [[[$block findInst [lindex $::env(TOP_OUTPUT_CHANNEL) 0]] getBBox] xMax]]
set output_east [um [[[$block findInst [lindex $::env(TOP_OUTPUT_CHANNEL) 1]] getBBox] xMin]]

set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match "RM_IHPSG13_1P_256x64_*" $master_name] } {
    lappend srams [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
  } elseif { $master_name == $::env(TOP_PARTITION_CELL) } {
    lappend partitions $inst
  }
}
set srams [lsort -real -index 0 $srams]
set grant_west [expr {[lindex $srams 0 1] + 10.0}]
set grant_east [expr {[lindex $srams 1 0] - 10.0}]

set zones [list \
  clock    {clk_dsp}  [list left 20 40] \
  samples  {fft*}     [list left 60 [expr {min(340.0, $strip_top - 10.0)}]] \
  grants   {grant_*}  [list bottom $grant_west $grant_east] \
  outputs  {out_*}    [list top [expr {$output_west + 1.0}] [expr {$output_east - 1.0}]] \
]

# Partition scan pins
# Each partition's chains leave through the strip straight below it, on the
# stretch of the south edge nearest its centre that no SRAM covers, because
# the SDC times the scan outputs outside shift too and the pair's clamped
# outputs cannot cross the die in that budget.
set zone_width $::env(TOP_SCAN_ZONE)
foreach partition $partitions {
  regexp {([0-9]+)$} [$partition getName] -> index
  set west [um [[$partition getBBox] xMin]]
  set east [um [[$partition getBBox] xMax]]
  set centre [expr {($west + $east) / 2.0}]
  set free [list [list $west $east]]
  foreach sram $srams {
    lassign $sram sram_west sram_east
    set next {}
    foreach stretch $free {
      lassign $stretch from to
      if { $sram_east + 10.0 <= $from || $sram_west - 10.0 >= $to } {
        lappend next $stretch
        continue
      }
      if { $sram_west - 10.0 > $from } {
        lappend next [list $from [expr {$sram_west - 10.0}]]
      }
      if { $sram_east + 10.0 < $to } {
        lappend next [list [expr {$sram_east + 10.0}] $to]
      }
    }
    set free $next
  }
  set best ""
  foreach stretch $free {
    lassign $stretch from to
    set near [expr {min(max($centre, $from + $zone_width / 2.0), $to - $zone_width / 2.0)}]
    if { $to - $from >= $zone_width && ($best == "" || abs($near - $centre) < abs($best - $centre)) } {
      set best $near
    }
  }
  if { $best == "" } {
    utl::error FLW 947 "No free stretch of the south edge below [$partition getName] for its scan pins."
  }
  set names {}
  for {set bit [expr {4 * $index}]} {$bit <= 4 * $index + 3} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  lappend zones "scan$index" $names \
    [list bottom [expr {$best - $zone_width / 2.0}] [expr {$best + $zone_width / 2.0}]]
}
lappend zones control {clk_ring rst_* ring_* tap_* test_mode scan_*} [list bottom 60 800]

set assigned {}
foreach {zone patterns region} $zones {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_name $port]
      if { $name ni $assigned } {
        lappend names $name
        lappend assigned $name
      }
    }
  }
  lassign $region edge from to
  set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $from $to] -pin_names $names
  puts [format "Pin zone %s: %d pins on the %s edge, %.2f to %.2f um" $zone [llength $names] $edge $from $to]
}

set left_out {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $assigned } {
    lappend left_out [$bterm getName]
  }
}
if { [llength $left_out] > 0 } {
  utl::error FLW 945 "[llength $left_out] ports have no pin zone, such as [lindex $left_out 0]."
}
