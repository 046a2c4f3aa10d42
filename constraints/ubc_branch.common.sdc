# Branch partition: what both modes share. The mode file creates the clock,
# sets its case analysis, dsp_period, port_budget and ring_share, then
# sources this file.

# Clock uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set flight_inputs [get_ports {smp_* bc_*}]
set ring_inputs [get_ports {cfg_req cfg_addr cfg_data* bist_run}]
set flight_outputs [get_ports {ret_* init_done cfg_complete cfg_ack bist_done bist_fail}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $flight_inputs $ring_inputs [get_ports scan_in*]]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_dsp rst_n test_mode scan_en}]
set_load 0.025 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set dsp_at [at_mean_arrival clk_dsp]

# Samples, leaf broadcast and the return to the combiner
set_input_delay {*}$dsp_at -max $port_budget $flight_inputs
set_input_delay {*}$dsp_at -min 0.0 $flight_inputs
set_output_delay {*}$dsp_at -max $port_budget $flight_outputs
set_output_delay {*}$dsp_at -min 0.0 $flight_outputs

# Scan ports at the tester's 40% of the period: 16 ns in shift. Outside
# shift they keep 40% of the functional period rather than an exception.
set scan_budget [expr {0.4 * $dsp_period}]
set_input_delay {*}$dsp_at -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$dsp_at -min 0.0 [get_ports scan_in*]
set_output_delay {*}$dsp_at -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$dsp_at -min 0.0 [get_ports scan_out*]

# The reset is asserted asynchronously and released through the partition's
# own synchronizer, so the port is bounded to one period with no hold check.
# In test mode it reaches every flop and the same bound holds.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The configuration transfer and the BIST request come from clk_ring
# registers in the top. cfg_req and bist_run enter two-flop synchronizers and
# cfg_addr and cfg_data are held until the acknowledge, so only the
# partition's share of the top's one-period bound is set here, with no hold.
set_max_delay $ring_share -ignore_clock_latency -from $ring_inputs
set_false_path -hold -from $ring_inputs
