name,figure,value
wb_slice,bench_cycles,11264
wb_slice,bench_drain_per_kcycle,1000
wb_slice,bench_store_per_kcycle,1000
wb_slice,cell_area_um2,5233.9
wb_slice,core_area_um2,24949.5
wb_slice,die_area_um2,25646.3
wb_slice,excepted_endpoints,0
wb_slice,exceptions,3
wb_slice,hold_slack_ns,0.005312
wb_slice,period_ns,1.25
wb_slice,power_mw,44.3756
wb_slice,setup_slack_ns,0.000818
wb_slice,synth_cells,26361
wb_slice,timed_endpoints,25225
wb_slice,wire_length_um,368561
wb_top,bench_cycles,11264
wb_top,bench_drain_per_kcycle,1000
wb_top,bench_store_per_kcycle,1000
wb_top,cell_area_um2,8017.98
wb_top,core_area_um2,179116
wb_top,die_area_um2,180955
wb_top,excepted_endpoints,1120
wb_top,exceptions,13
wb_top,hold_slack_ns,0.0022
wb_top,max_delays_ns,1.25
wb_top,multicycles,15
wb_top,period_ns,1.25
wb_top,power_mw,250.694
wb_top,setup_slack_ns,0.008859
wb_top,synth_cells,23698
wb_top,timed_endpoints,38352
wb_top,wire_length_um,1.39524e+06
