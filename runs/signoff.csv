name,figure,value
ubc_branch,bench_cycles,6387
ubc_branch,bench_measure_end_ns,37535
ubc_branch,bench_measure_start_ns,22646
ubc_branch,bench_throughput_pct,100
ubc_branch,cell_area_um2,311494
ubc_branch,core_area_um2,843881
ubc_branch,die_area_um2,859717
ubc_branch,excepted_endpoints,852
ubc_branch,exceptions,8
ubc_branch,hold_slack_ns,0.074107
ubc_branch,max_delays_ns,65.77
ubc_branch,period_ns,7.27
ubc_branch,power_mw,17.2577
ubc_branch,setup_slack_ns,0.853468
ubc_branch,synth_cells,16432
ubc_branch,timed_endpoints,10631
ubc_branch,wire_length_um,930465
