# Case for scripts/check_flat_timing.py, which must fail on it: clk_dsp at
# 3 ns, far under what the layout meets, and no port delays, so the output
# ports are unconstrained ends.
create_clock -name clk_dsp -period 3.0 [get_ports clk_dsp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
