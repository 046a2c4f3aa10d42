# Supply checks on a small layout, such as the bad case in tests/cases

# Inputs from the environment: CASE_LEFS and CASE_DEF. The session fails
# when the checks find anything.
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set ::env(TOP_PARTITION_CELL) ubc_branch
set ::env(TOP_SWITCHED_PARTITIONS) {u_branch2 u_branch3}
set ::env(TOP_CLAMP_REACH) 40
source [file join [file dirname [info script]] supply_checks.tcl]
set findings [supply_checks::run [ord::get_db_block]]
foreach finding $findings {
  puts "Supply check: $finding"
}
if { [llength $findings] > 0 } {
  error "[llength $findings] supply checks failed."
}
