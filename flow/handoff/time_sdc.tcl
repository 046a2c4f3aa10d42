# Worst slack of a written SDC on the final netlist and parasitics

# Inputs from the environment: HANDOFF_LIBS, HANDOFF_LEFS, HANDOFF_NETLISTS,
# HANDOFF_TOP, HANDOFF_SPEF, HANDOFF_SDC and HANDOFF_OUT (result file).
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# Asynchronous and gated clock checks count as setup and hold, as at sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The file must stand alone, so nothing is set before it
read_sdc $::env(HANDOFF_SDC)

set out $::env(HANDOFF_OUT)
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -digits 4 > $out.setup.rpt
report_checks -path_delay min -digits 4 > $out.hold.rpt

# check_setup also lists registers behind an unclocked input, which a
# set_max_delay bounds. Those have a path, so only ends without one count.
with_output_to_variable listed { check_setup -unconstrained_endpoints -verbose }
set unconstrained {}
foreach {match pin} [regexp -all -line -inline {^\s+(\S+)$} $listed] {
  set end [get_pins -quiet $pin]
  if { $end == "" } {
    set end [get_ports $pin]
  }
  with_output_to_variable path { report_checks -to $end -path_delay max -format end }
  if { ![regexp {\((MET|VIOLATED)\)} $path] } {
    lappend unconstrained $pin
  }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

# Result, written last so that a session cut short leaves none
set result [open $out w]
puts $result "sdc $::env(HANDOFF_SDC)"
puts $result "spef $::env(HANDOFF_SPEF)"
puts $result "setup [format %.4f $setup]"
puts $result "hold [format %.4f $hold]"
puts $result "unconstrained [llength $unconstrained] [lrange $unconstrained 0 4]"
if { [regexp {Found (\d+) unannotated drivers} $annotation match count] } {
  set drivers [regexp -all -line -inline {^ (\S+)$} $annotation]
  puts $result "unannotated $count [lmap {line driver} $drivers { set driver }]"
}
close $result
