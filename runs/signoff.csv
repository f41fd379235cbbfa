name,figure,value
tce_bank,bench_fadd_latency_cycles,10
tce_bank,bench_idle_end_ns,7486.42
tce_bank,bench_idle_start_ns,430.71
tce_bank,bench_increments_per_us,1700.68
tce_bank,bench_random_mixed_per_cycle,0.472
tce_bank,bench_random_updates_per_cycle,1.57
tce_bank,bench_workload_end_ns,15083.4
tce_bank,bench_workload_start_ns,12825.5
tce_bank,cell_area_um2,2415.85
tce_bank,core_area_um2,14734.1
tce_bank,die_area_um2,14734.1
tce_bank,excepted_endpoints,1430
tce_bank,exceptions,9
tce_bank,hold_slack_ns,0.009061
tce_bank,max_delays_ns,19.176
tce_bank,period_ns,1.176
tce_bank,power_mw,29.7942
tce_bank,setup_slack_ns,0.112511
tce_bank,synth_cells,13501
tce_bank,timed_endpoints,13402
tce_bank,wire_length_um,141522
tce_top,bench_fadd_latency_cycles,10
tce_top,bench_idle_end_ns,7486.42
tce_top,bench_idle_start_ns,430.71
tce_top,bench_increments_per_us,1700.68
tce_top,bench_random_mixed_per_cycle,0.472
tce_top,bench_random_updates_per_cycle,1.57
tce_top,bench_workload_end_ns,15083.4
tce_top,bench_workload_start_ns,12825.5
tce_top,cell_area_um2,3030.48
tce_top,core_area_um2,72328.5
tce_top,die_area_um2,72328.5
tce_top,excepted_endpoints,2482
tce_top,exceptions,11
tce_top,hold_slack_ns,0.018628
tce_top,max_delays_ns,19.176
tce_top,period_ns,1.176
tce_top,power_mw,123.745
tce_top,setup_slack_ns,0.079912
tce_top,synth_cells,14341
tce_top,timed_endpoints,17096
tce_top,wire_length_um,238496
