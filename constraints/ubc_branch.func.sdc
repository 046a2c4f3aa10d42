# Branch partition in functional operation
set dsp_period 7.27
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]

# Test controls are held low outside scan
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Flight budgets, derived in signoff/ubc_branch.toml
set port_budget 4.5
set ring_share 2.5
source constraints/ubc_branch.common.sdc
