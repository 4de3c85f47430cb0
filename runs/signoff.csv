name,figure,value
ins,bench_bin_rate_pct,100
ins,bench_cycles,42075
ins,bench_peak_from_ns,141953
ins,bench_peak_to_ns,209843
ins,cell_area_um2,2.47045e+06
ins,core_area_um2,7.67697e+06
ins,die_area_um2,7.84e+06
ins,excepted_endpoints,73376
ins,exceptions,21
ins,hold_slack_ns,0.110342
ins,max_delays_ns,92.692
ins,period_ns,7.692
ins,power_mw,352.481
ins,setup_slack_ns,0.096305
ins,synth_cells,129426
ins,timed_endpoints,185659
ins,wire_length_um,8.17484e+06
