# Partition constraints in functional operation with the port budgets left
# as written before the tree, without the clock arrival at the port
# registers, and with no budget on the scan ports
create_clock -name clk_dsp -period 7.2700 [get_ports {clk_dsp}]
set_propagated_clock [get_clocks {clk_dsp}]
set_clock_uncertainty -setup 0.2200 [get_clocks {clk_dsp}]
set_clock_uncertainty -hold 0.0500 [get_clocks {clk_dsp}]
set_case_analysis 0 [get_ports {test_mode}]
set_case_analysis 0 [get_ports {scan_en}]

set_timing_derate -early 0.9500 -cell_delay
set_timing_derate -late 1.0500 -cell_delay
set_timing_derate -early 0.9500 -net_delay
set_timing_derate -late 1.0500 -net_delay

set_input_delay 4.5000 -clock [get_clocks {clk_dsp}] -max [get_ports {smp_* bc_*}]
set_input_delay 0.0000 -clock [get_clocks {clk_dsp}] -min [get_ports {smp_* bc_*}]
set_output_delay 4.5000 -clock [get_clocks {clk_dsp}] -max [get_ports {ret_* init_done cfg_complete cfg_ack bist_done bist_fail}]
set_output_delay 0.0000 -clock [get_clocks {clk_dsp}] -min [get_ports {ret_* init_done cfg_complete cfg_ack bist_done bist_fail}]
set_load -pin_load 0.0250 [all_outputs]

set_max_delay 7.2700 -ignore_clock_latency -from [get_ports {rst_n}]
set_false_path -hold -from [get_ports {rst_n}]
set_max_delay 2.5000 -ignore_clock_latency -from [get_ports {cfg_req cfg_addr cfg_data* bist_run}]
set_false_path -hold -from [get_ports {cfg_req cfg_addr cfg_data* bist_run}]
