# Antenna diodes at the partition edge

# The partition's abstract carries no antenna values, so a net that crosses
# its edge can break the rule in the merged layout while the router's check
# passes. Before global routing a diode is put 8 um below each partition
# input, past the halo, and beside each gate that a partition output
# drives, then the cells are legalized and joined to their supplies.

set block [ord::get_db_block]
set below_pin [expr {round(8.0 * [$block getDbUnitsPerMicron])}]
set added 0

proc add_diode { net x y name } {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED

  # The clock feeds are kept from repair, and a diode is still let on
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(TOP_PARTITION_CELL) } {
    continue
  }
  set south [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { [$iterm isInputSignal] } {
      add_diode $net $x [expr {$south - $below_pin}] "antenna_[$inst getName]_$added"
      incr added
    } else {
      foreach load [$net getITerms] {
        if { [$load getInst] != $inst && [$load isInputSignal] } {
          lassign [$load getAvgXY] found load_x load_y
          add_diode $net $load_x $load_y "antenna_[$inst getName]_$added"
          incr added
        }
      }
    }
  }
}
puts "Antenna diodes: $added placed at the partition edge"

global_connect
detailed_placement
check_placement
