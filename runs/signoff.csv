name,figure,value
ecmp_bank,bench_cycles,4043
ecmp_bank,bench_hit_latency_cycles,15
ecmp_bank,bench_miss_ar_cycles_max,18
ecmp_bank,bench_miss_ar_cycles_min,14
ecmp_bank,bench_r_result_cycles_max,15
ecmp_bank,bench_r_result_cycles_min,15
ecmp_bank,bench_results_per_kcycle,3000
ecmp_bank,bench_window_end_ns,3395
ecmp_bank,bench_window_start_ns,696
ecmp_bank,cell_area_um2,3696.09
ecmp_bank,core_area_um2,13993.7
ecmp_bank,die_area_um2,14037.3
ecmp_bank,excepted_endpoints,0
ecmp_bank,exceptions,2
ecmp_bank,hold_slack_ns,0.016409
ecmp_bank,period_ns,0.9
ecmp_bank,power_mw,44.7118
ecmp_bank,setup_slack_ns,0.059745
ecmp_bank,synth_cells,19596
ecmp_bank,timed_endpoints,25395
ecmp_bank,wire_length_um,171141
ecmp_resolver,bench_cycles,4043
ecmp_resolver,bench_hit_latency_cycles,15
ecmp_resolver,bench_miss_ar_cycles_max,18
ecmp_resolver,bench_miss_ar_cycles_min,14
ecmp_resolver,bench_r_result_cycles_max,15
ecmp_resolver,bench_r_result_cycles_min,15
ecmp_resolver,bench_results_per_kcycle,3000
ecmp_resolver,bench_window_end_ns,3395
ecmp_resolver,bench_window_start_ns,696
ecmp_resolver,cell_area_um2,6295.79
ecmp_resolver,core_area_um2,219067
ecmp_resolver,die_area_um2,221184
ecmp_resolver,excepted_endpoints,19062
ecmp_resolver,exceptions,10
ecmp_resolver,hold_slack_ns,0.014665
ecmp_resolver,max_delays_ns,15.9
ecmp_resolver,period_ns,0.9
ecmp_resolver,power_mw,381.027
ecmp_resolver,setup_slack_ns,0.011266
ecmp_resolver,synth_cells,21555
ecmp_resolver,timed_endpoints,51115
ecmp_resolver,wire_length_um,569915
ecmp_resolver_eco,bench_cycles,4043
ecmp_resolver_eco,bench_hit_latency_cycles,15
ecmp_resolver_eco,bench_miss_ar_cycles_max,18
ecmp_resolver_eco,bench_miss_ar_cycles_min,14
ecmp_resolver_eco,bench_r_result_cycles_max,15
ecmp_resolver_eco,bench_r_result_cycles_min,15
ecmp_resolver_eco,bench_results_per_kcycle,3000
ecmp_resolver_eco,bench_window_end_ns,3395
ecmp_resolver_eco,bench_window_start_ns,696
ecmp_resolver_eco,cell_area_um2,6295.79
ecmp_resolver_eco,core_area_um2,219067
ecmp_resolver_eco,die_area_um2,221184
ecmp_resolver_eco,excepted_endpoints,19064
ecmp_resolver_eco,exceptions,10
ecmp_resolver_eco,hold_slack_ns,0.014665
ecmp_resolver_eco,max_delays_ns,15.9
ecmp_resolver_eco,period_ns,0.9
ecmp_resolver_eco,power_mw,381.038
ecmp_resolver_eco,setup_slack_ns,0.01362
ecmp_resolver_eco,synth_cells,21587
ecmp_resolver_eco,timed_endpoints,51117
ecmp_resolver_eco,wire_length_um,570704
