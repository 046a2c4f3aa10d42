name,figure,value
ubc_branch,bench_cycles,6442
ubc_branch,bench_measure_end_ns,37535
ubc_branch,bench_measure_start_ns,22646
ubc_branch,bench_throughput_pct,100
ubc_branch,cell_area_um2,408579
ubc_branch,core_area_um2,988255
ubc_branch,die_area_um2,1.00539e+06
ubc_branch,excepted_endpoints,910
ubc_branch,exceptions,8
ubc_branch,hold_slack_ns,0.077555
ubc_branch,max_delays_ns,65.77
ubc_branch,period_ns,7.27
ubc_branch,power_mw,18.7311
ubc_branch,setup_slack_ns,0.658024
ubc_branch,synth_cells,20628
ubc_branch,timed_endpoints,14435
ubc_branch,wire_length_um,1.26123e+06
ubc_top,bench_cycles,6442
ubc_top,bench_measure_end_ns,37535
ubc_top,bench_measure_start_ns,22646
ubc_top,bench_throughput_pct,100
ubc_top,cell_area_um2,429022
ubc_top,core_area_um2,1.44323e+06
ubc_top,die_area_um2,5.6765e+06
ubc_top,excepted_endpoints,2702
ubc_top,exceptions,13
ubc_top,hold_slack_ns,0.07239
ubc_top,max_delays_ns,47.27
ubc_top,period_ns,7.27
ubc_top,power_mw,100.041
ubc_top,setup_slack_ns,0.735819
ubc_top,synth_cells,14146
ubc_top,timed_endpoints,25620
ubc_top,wire_length_um,1.97718e+06
