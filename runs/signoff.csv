name,figure,value
ins,bench_bin_rate_pct,100
ins,bench_cycles,42075
ins,bench_peak_from_ns,141953
ins,bench_peak_to_ns,209843
ins,cell_area_um2,2.47629e+06
ins,core_area_um2,7.67697e+06
ins,die_area_um2,7.84e+06
ins,excepted_endpoints,73210
ins,exceptions,21
ins,hold_slack_ns,0.110324
ins,max_delays_ns,92.692
ins,period_ns,7.692
ins,power_mw,382.31
ins,setup_slack_ns,0.113261
ins,synth_cells,129129
ins,timed_endpoints,185395
ins,wire_length_um,8.10908e+06
ins_eco1,bench_bin_rate_pct,100
ins_eco1,bench_cycles,42075
ins_eco1,bench_peak_from_ns,141953
ins_eco1,bench_peak_to_ns,209843
ins_eco1,cell_area_um2,2.47629e+06
ins_eco1,core_area_um2,7.67697e+06
ins_eco1,die_area_um2,7.84e+06
ins_eco1,excepted_endpoints,73210
ins_eco1,exceptions,21
ins_eco1,hold_slack_ns,0.110324
ins_eco1,max_delays_ns,92.692
ins_eco1,period_ns,7.692
ins_eco1,power_mw,382.311
ins_eco1,setup_slack_ns,0.113261
ins_eco1,synth_cells,129330
ins_eco1,timed_endpoints,185395
ins_eco1,wire_length_um,8.11026e+06
