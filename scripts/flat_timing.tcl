# Flat timing of the top with its four partitions, one mode and one corner

# Inputs from the environment: FLAT_MODE, FLAT_SDC, FLAT_CORNER, FLAT_LIBS,
# FLAT_LEFS, FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_BRANCH_NETLIST,
# FLAT_BRANCH_SPEF, FLAT_BRANCHES (instance names) and FLAT_OUT (folder).
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out [file normalize $::env(FLAT_OUT)]
set prefix $out/$mode.$corner
file mkdir $out

# Corner libraries and views
define_corners $corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}

# Both levels, hierarchy kept so that each partition takes its own SPEF
read_verilog $::env(FLAT_BRANCH_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier ubc_top
read_spef $::env(FLAT_TOP_SPEF)
foreach branch $::env(FLAT_BRANCHES) {
  read_spef -path $branch $::env(FLAT_BRANCH_SPEF)
}

# The mode's constraints, read from the project root as sign-off reads them.
# The tree is built, so the port budgets count from the registers' mean
# arrival and every clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Worst paths of every group
report_checks -path_delay max -format json -group_path_count 1 > $prefix.setup.json
report_checks -path_delay min -format json -group_path_count 1 > $prefix.hold.json
report_checks -path_delay max -format full_clock -group_path_count 3 -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -format full_clock -group_path_count 3 -digits 3 > $prefix.hold.rpt

# Untimed ends, unclocked registers and nets without parasitics
check_setup -unconstrained_endpoints -no_clock -verbose > $prefix.unconstrained.txt
report_parasitic_annotation -report_unannotated > $prefix.annotation.txt

# Clock arrival at every register and SRAM clock pin. Each line holds the
# pin, its cell and, for every clock edge that reaches it, the clock, the
# source edge and the early and late arrival of its active transition.
set falling [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
}
set arrivals [open $prefix.arrivals.txt w]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_property $pin instance] ref_name]
  set line "$name $cell"
  if { [dict exists $falling $name] } {
    append line " falling-edge"
  }
  with_output_to_variable text { report_arrival -digits 5 $pin }
  foreach {match clock edge rise fall} [regexp -all -inline {\((\S+) ([\^v])\) r (\S+) f (\S+)} $text] {
    if { $edge != "^" } {
      continue
    }
    foreach transition [list $rise $fall] {
      if { $transition != "---:---" } {
        append line " $clock [string map {: " "} $transition]"
      }
    }
  }
  puts $arrivals $line
}
close $arrivals

# Session record, written last so that a session cut short leaves none
set record [open $prefix.session.txt w]
puts $record "mode $mode"
puts $record "corner $corner"
puts $record "sdc $::env(FLAT_SDC)"
puts $record "top_netlist $::env(FLAT_TOP_NETLIST)"
puts $record "top_spef $::env(FLAT_TOP_SPEF)"
puts $record "branch_netlist $::env(FLAT_BRANCH_NETLIST)"
puts $record "branch_spef $::env(FLAT_BRANCH_SPEF)"
puts $record "branches $::env(FLAT_BRANCHES)"
puts $record "instances [llength [get_cells -hierarchical *]]"
close $record
