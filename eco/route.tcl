# Detailed routing of the ECO's nets, with antennas repaired
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_grt.odb eco_1_grt.sdc
if { ![grt::have_routes] } {
  utl::error ECO 10 "The database holds no global route."
}
set_propagated_clock [all_clocks]

proc eco_detailed_route { round } {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -verbose 1
}

eco_detailed_route 0

# Rerouted nets can break the antenna rules again
for { set round 1 } { $round <= 3 } { incr round } {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_$round.log]
  puts "ECO antennas, round $round: $violations nets"
  if { $violations == 0 } {
    break
  }
  repair_antennas
  eco_detailed_route $round
}
orfs_write_db $::env(RESULTS_DIR)/eco_2_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_2_route.sdc
