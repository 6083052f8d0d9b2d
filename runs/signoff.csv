name,figure,value
rrwc,bench_cycles,13496
rrwc,bench_peak_ops_per_kcycle,1000
rrwc,bench_quarter_ops_per_kcycle,200
rrwc,bench_store_latency_cycles,9
rrwc,bench_sustained_ops_per_kcycle,800
rrwc,cell_area_um2,17174.5
rrwc,core_area_um2,51585.2
rrwc,die_area_um2,53586.7
rrwc,excepted_endpoints,8
rrwc,exceptions,11
rrwc,hold_slack_ns,0.004688
rrwc,max_delays_ns,2.829
rrwc,period_ns,0.943
rrwc,power_mw,75.4979
rrwc,setup_slack_ns,0.008908
rrwc,synth_cells,84411
rrwc,timed_endpoints,117432
rrwc,wire_length_um,1.03846e+06
