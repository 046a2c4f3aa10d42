# Timing repair on the built tree

# The port delays count from the mean clock arrival at the port registers,
# which the SDC can measure only once the tree stands, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(BRANCH_REPAIR_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] stage_report.tcl]
estimate_parasitics -placement
report_stage "clock tree, before repair"

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage "clock tree, after repair"
