name,figure,value
ins,bench_bin_rate_pct,100
ins,bench_cycles,42075
ins,bench_peak_from_ns,141953
ins,bench_peak_to_ns,209843
ins,cell_area_um2,2.77964e+06
ins,core_area_um2,7.67697e+06
ins,die_area_um2,7.84e+06
ins,excepted_endpoints,1728
ins,exceptions,21
ins,hold_slack_ns,0.118286
ins,max_delays_ns,92.692
ins,period_ns,7.692
ins,power_mw,355.417
ins,setup_slack_ns,0.048873
ins,synth_cells,148784
ins,timed_endpoints,210790
ins,wire_length_um,8.87067e+06
ins-eco2,bench_bin_rate_pct,100
ins-eco2,bench_cycles,42075
ins-eco2,bench_peak_from_ns,141953
ins-eco2,bench_peak_to_ns,209843
ins-eco2,cell_area_um2,2.4705e+06
ins-eco2,core_area_um2,7.67697e+06
ins-eco2,die_area_um2,7.84e+06
ins-eco2,excepted_endpoints,1720
ins-eco2,exceptions,21
ins-eco2,hold_slack_ns,0.110342
ins-eco2,max_delays_ns,92.692
ins-eco2,period_ns,7.692
ins-eco2,power_mw,352.489
ins-eco2,setup_slack_ns,0.218384
ins-eco2,synth_cells,129426
ins-eco2,timed_endpoints,185659
ins-eco2,wire_length_um,8.17567e+06
