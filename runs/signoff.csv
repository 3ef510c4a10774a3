name,figure,value
ils_slice,bench_hit_latency_cycles,13
ils_slice,bench_lookups_per_cycle,3.241
ils_slice,bench_peak_lookups_per_cycle,4
ils_slice,cell_area_um2,4781.64
ils_slice,core_area_um2,13656
ils_slice,die_area_um2,14111.3
ils_slice,excepted_endpoints,0
ils_slice,exceptions,2
ils_slice,hold_slack_ns,0.007479
ils_slice,period_ns,0.943
ils_slice,power_mw,36.0544
ils_slice,setup_slack_ns,0.00614
ils_slice,synth_cells,28446
ils_slice,timed_endpoints,19140
ils_slice,wire_length_um,246389
lajes_ils,bench_hit_latency_cycles,13
lajes_ils,bench_lookups_per_cycle,3.241
lajes_ils,bench_peak_lookups_per_cycle,4
lajes_ils,cell_area_um2,13359.2
lajes_ils,core_area_um2,86945.3
lajes_ils,die_area_um2,86945.3
lajes_ils,excepted_endpoints,892
lajes_ils,exceptions,18
lajes_ils,hold_slack_ns,0.003813
lajes_ils,max_delays_ns,15.943
lajes_ils,period_ns,0.943
lajes_ils,power_mw,213.874
lajes_ils,setup_slack_ns,0.002348
lajes_ils,synth_cells,64684
lajes_ils,timed_endpoints,80064
lajes_ils,wire_length_um,1.08726e+06
