# Top level, scan shift at 25 MHz on both clocks
set dsp_period 40.0
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# Shift: test mode on and every flop taking its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ubc_top.common.sdc

# The tester drives and strobes the functional clk_dsp ports too
set tester_inputs [get_ports {fft* grant_data* grant_valid grant_last out_ready}]
set tester_outputs [get_ports {grant_ready out_i* out_q* out_leaf* out_subch* out_sym_start out_valid}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $tester_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports scan_in*]
set_input_delay {*}$dsp_at -max 16.0 $tester_inputs
set_input_delay {*}$dsp_at -min 0.0 $tester_inputs
set_output_delay {*}$dsp_at -max 16.0 $tester_outputs
set_output_delay {*}$dsp_at -min 0.0 $tester_outputs
