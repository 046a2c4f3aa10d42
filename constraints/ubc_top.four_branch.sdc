# Top level, all four branches running
set dsp_period 7.27
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# Test controls are held low outside scan
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ubc_top.common.sdc
source constraints/ubc_top.functional.sdc
