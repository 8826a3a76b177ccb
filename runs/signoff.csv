name,figure,value
csu,bench_cycles,4213
csu,bench_halfrate_accept_pct,50.06
csu,bench_halfrate_from_ns,213.86
csu,bench_halfrate_to_ns,756.5
csu,bench_idle_from_ns,793.137
csu,bench_idle_to_ns,2832.88
csu,bench_oneface_long_rate_pct,48.8
csu,bench_oneface_record_rate_pct,53
csu,bench_oneface_window_max_pct,53.5
csu,bench_oneface_window_min_pct,46.5
csu,bench_record_rate_pct,97.35
csu,bench_single_accepted_of_150,150
csu,bench_workload_from_ns,411.74
csu,bench_workload_to_ns,1947.86
csu,cell_area_um2,24549.4
csu,core_area_um2,62743
csu,die_area_um2,63895.4
csu,excepted_endpoints,908
csu,exceptions,14
csu,hold_slack_ns,0.000907
csu,max_delays_ns,0.68
csu,period_ns,0.68
csu,power_mw,201.085
csu,setup_slack_ns,0.000827
csu,synth_cells,121005
csu,timed_endpoints,156020
csu,wire_length_um,1.53666e+06
