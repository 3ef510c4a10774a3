name,figure,value
ils_slice,bench_lookups_per_cycle,3.241
ils_slice,cell_area_um2,4965.47
ils_slice,core_area_um2,13656
ils_slice,die_area_um2,14111.3
ils_slice,excepted_endpoints,0
ils_slice,exceptions,2
ils_slice,hold_slack_ns,0.007615
ils_slice,period_ns,0.943
ils_slice,power_mw,36.8409
ils_slice,setup_slack_ns,-0.01618
ils_slice,synth_cells,28368
ils_slice,timed_endpoints,19140
ils_slice,wire_length_um,257516
