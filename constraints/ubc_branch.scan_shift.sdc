# Branch partition in scan shift at 25 MHz
set dsp_period 40.0
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]

# Shift: test mode on and every flop taking its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The top's registers and the tester shift at the same 40 ns
set port_budget 16.0
set ring_share 16.0
source constraints/ubc_branch.common.sdc
