# Top level, branches 2 and 3 isolated and held in reset
set dsp_period 7.27
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# Test controls are held low outside scan
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The clamp enable is held on, so nothing from the pair reaches the top.
# The kit's flops have a reset and no set, so the register of iso_q, which
# powers up set, stores its complement: its Q is held at 0.
set_case_analysis 0 [get_pins {u_pair_ctrl/iso_q*/Q}]

source constraints/ubc_top.common.sdc
source constraints/ubc_top.functional.sdc
