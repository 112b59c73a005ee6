name,figure,value
kdir_slice,bench_hit_latency_cycles,7
kdir_slice,bench_lookups_per_kcycle,2483
kdir_slice,bench_spill_latency_cycles,12
kdir_slice,cell_area_um2,4069.86
kdir_slice,core_area_um2,18065.2
kdir_slice,die_area_um2,19315.6
kdir_slice,excepted_endpoints,668
kdir_slice,exceptions,12
kdir_slice,hold_slack_ns,0.002167
kdir_slice,max_delays_ns,1.176
kdir_slice,period_ns,1.176
kdir_slice,power_mw,31.5279
kdir_slice,setup_slack_ns,0.02885
kdir_slice,synth_cells,27460
kdir_slice,timed_endpoints,17192
kdir_slice,wire_length_um,218985
