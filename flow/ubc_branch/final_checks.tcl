# Checks of the finished partition, on the extracted wires

source [file join [file dirname [info script]] stage_report.tcl]
report_stage "final"
check_antennas

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold cells in the SRAM bands
# A hold cell counts for a macro when it lies under the macro's span, no
# deeper than the halo and the band below its pin edge.
lassign $::env(BRANCH_CHECK_HALO) halo_x halo_y
set depth [expr {round(($::env(BRANCH_MACRO_BAND) + 2 * $halo_y) * $dbu)}]
set bands {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend bands [list [$inst getName] [$inst getBBox]]
  }
}
set total 0
set outside 0
set in_band [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^hold\d+$} [lindex [split [$inst getName] /] end]] } {
    continue
  }
  incr total
  lassign [$inst getLocation] x y
  set owner ""
  foreach band $bands {
    lassign $band name box
    if { $x >= [$box xMin] && $x < [$box xMax] && $y < [$box yMin] && $y >= [$box yMin] - $depth } {
      set owner $name
    }
  }
  if { $owner == "" } {
    incr outside
  } else {
    dict incr in_band $owner
  }
}
dict for {name count} $in_band {
  puts "Hold cells in the band of $name: $count"
}
puts "Hold cells outside the SRAM bands: $outside of $total"

# Scan enable tree
# Every net from the scan_en port through its buffers must keep to the
# fanout limit of 8, and the tree must reach every scan flop.
set nets [list [$block findNet scan_en]]
set largest 0
set reached 0
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getName] == "SCE" } {
      incr reached
    } elseif { [regexp {^sg13g2_(buf|inv)_} [$master getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set largest [expr {max($largest, $loads)}]
}
set flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCE] != "NULL" } {
    incr flops
  }
}
puts "Scan enable reaches $reached of $flops scan inputs of flops and clock gates, largest fanout $largest"
