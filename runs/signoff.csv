name,figure,value
ecmp_bank,bench_cycles,4037
ecmp_bank,bench_hit_latency_cycles,15
ecmp_bank,bench_results_per_kcycle,3000
ecmp_bank,bench_window_end_ns,3394
ecmp_bank,bench_window_start_ns,695
ecmp_bank,cell_area_um2,3686.19
ecmp_bank,core_area_um2,13993.7
ecmp_bank,die_area_um2,14037.3
ecmp_bank,excepted_endpoints,0
ecmp_bank,exceptions,2
ecmp_bank,hold_slack_ns,0.016651
ecmp_bank,period_ns,0.9
ecmp_bank,power_mw,44.9359
ecmp_bank,setup_slack_ns,0.044337
ecmp_bank,synth_cells,19596
ecmp_bank,timed_endpoints,20526
ecmp_bank,wire_length_um,171298
