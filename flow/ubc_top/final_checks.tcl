# Checks of the finished top, on the extracted wires

source [file join [file dirname [info script]] wire_rc.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
report_stage "final"
check_antennas

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] supply_checks.tcl]
set findings [supply_checks::run $block]

# Hold cells near the grant SRAMs
# A hold cell counts for an SRAM when it lies over the macro's span and no
# more than the logic band above its pin edge.
set depth [expr {round(($::env(TOP_SRAM_BAND) + 10) * $dbu)}]
set total 0
set near 0
foreach inst [$block getInsts] {
  if { ![regexp {^hold\d+$} [lindex [split [$inst getName] /] end]] } {
    continue
  }
  incr total
  lassign [$inst getLocation] x y
  foreach sram [$block getInsts] {
    set box [$sram getBBox]
    if { [string match "RM_IHPSG13_1P_*" [[$sram getMaster] getName]] &&
         $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMax] && $y < [$box yMax] + $depth } {
      incr near
      break
    }
  }
}
puts "Hold cells: $total, of them $near in the bands above the grant SRAMs"

if { [llength $findings] > 0 } {
  foreach finding $findings {
    puts "Final check: $finding"
  }
  utl::error FLW 995 "[llength $findings] final checks failed."
}
puts "Final checks passed."
