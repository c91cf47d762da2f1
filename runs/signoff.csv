name,figure,value
sadr_eq,bench_burst_period_ns,24654.1
sadr_eq,bench_bursts_end_ns,527175
sadr_eq,bench_bursts_start_ns,69568.3
sadr_eq,bench_latency_max_cycles,1600
sadr_eq,bench_latency_min_cycles,1600
sadr_eq,cell_area_um2,1.74483e+06
sadr_eq,core_area_um2,3.84815e+06
sadr_eq,die_area_um2,3.93949e+06
sadr_eq,excepted_endpoints,34492
sadr_eq,exceptions,42
sadr_eq,hold_slack_ns,0.025347
sadr_eq,max_delays_ns,48.547
sadr_eq,period_ns,8.547
sadr_eq,power_mw,42.9869
sadr_eq,setup_slack_ns,0.080092
sadr_eq,synth_cells,118947
sadr_eq,timed_endpoints,90325
sadr_eq,wire_length_um,5.51247e+06
sadr_eq_eco1,bench_burst_period_ns,24654.1
sadr_eq_eco1,bench_bursts_end_ns,527175
sadr_eq_eco1,bench_bursts_start_ns,69568.3
sadr_eq_eco1,bench_latency_max_cycles,1600
sadr_eq_eco1,bench_latency_min_cycles,1600
sadr_eq_eco1,cell_area_um2,1.74572e+06
sadr_eq_eco1,core_area_um2,3.84815e+06
sadr_eq_eco1,die_area_um2,3.93949e+06
sadr_eq_eco1,excepted_endpoints,34696
sadr_eq_eco1,exceptions,42
sadr_eq_eco1,hold_slack_ns,0.056223
sadr_eq_eco1,max_delays_ns,48.547
sadr_eq_eco1,period_ns,8.547
sadr_eq_eco1,power_mw,42.688
sadr_eq_eco1,setup_slack_ns,0.059572
sadr_eq_eco1,synth_cells,119132
sadr_eq_eco1,timed_endpoints,90618
sadr_eq_eco1,wire_length_um,5.52957e+06
