# Top level: what every mode shares. The mode file creates the clocks,
# sets its case analysis and dsp_period, then sources this file.

# Clock uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads; the mode file drives the other inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_dsp clk_ring rst_dsp_n rst_ring_n test_mode scan_en}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {ring_in_* tap_tms tap_tdi}]
set_load 0.025 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set dsp_at [at_mean_arrival clk_dsp]
set ring_at [at_mean_arrival clk_ring]

# Ring and test access port
set ring_inputs [get_ports {ring_in_* tap_tms tap_tdi}]
set ring_outputs [get_ports {ring_out_* ring_pair_off tap_tdo}]
set_input_delay {*}$ring_at -max 16.0 $ring_inputs
set_input_delay {*}$ring_at -min 0.0 $ring_inputs
set_output_delay {*}$ring_at -max 16.0 $ring_outputs
set_output_delay {*}$ring_at -min 0.0 $ring_outputs

# Scan ports at the tester's 40% of the period: 16 ns in shift. Outside
# shift they keep 40% of the functional period rather than an exception.
# Chains 0 to 18 hold clk_dsp registers and chain 19 the clk_ring ones.
set dsp_scan_in {}
set dsp_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend dsp_scan_in [get_ports "scan_in\[$chain\]"]
    lappend dsp_scan_out [get_ports "scan_out\[$chain\]"]
}
set scan_budget [expr {0.4 * $dsp_period}]
set_input_delay {*}$dsp_at -max $scan_budget $dsp_scan_in
set_input_delay {*}$dsp_at -min 0.0 $dsp_scan_in
set_output_delay {*}$dsp_at -max $scan_budget $dsp_scan_out
set_output_delay {*}$dsp_at -min 0.0 $dsp_scan_out
set_input_delay {*}$ring_at -max 16.0 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_at -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_at -max 16.0 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_at -min 0.0 [get_ports {scan_out[19]}]

# Resets are asserted asynchronously and released through a synchronizer in
# each domain, so the ports are bounded to one clk_dsp period and have no
# hold check. In test mode they reach every flop and the same bound holds.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports {rst_dsp_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_ring_n}]

# The two clocks are asynchronous. Configuration, status and BIST cross
# through two-flop synchronizers, and held words through the four-phase
# handshake, so each crossing is bounded to one clk_dsp period for the data
# to settle before its request is seen. Hold is not checked across.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
