name,figure,value
tce_bank,bench_fadd_latency_cycles,10
tce_bank,bench_fadd_latency_port0_bank0,10
tce_bank,bench_fadd_latency_port0_bank1,10
tce_bank,bench_fadd_latency_port0_bank2,10
tce_bank,bench_fadd_latency_port0_bank3,10
tce_bank,bench_fadd_latency_port1_bank0,10
tce_bank,bench_fadd_latency_port1_bank1,10
tce_bank,bench_fadd_latency_port1_bank2,10
tce_bank,bench_fadd_latency_port1_bank3,10
tce_bank,bench_fadd_latency_port2_bank0,10
tce_bank,bench_fadd_latency_port2_bank1,10
tce_bank,bench_fadd_latency_port2_bank2,10
tce_bank,bench_fadd_latency_port2_bank3,10
tce_bank,bench_fadd_latency_port3_bank0,10
tce_bank,bench_fadd_latency_port3_bank1,10
tce_bank,bench_fadd_latency_port3_bank2,10
tce_bank,bench_fadd_latency_port3_bank3,10
tce_bank,bench_idle_end_ns,7486.42
tce_bank,bench_idle_start_ns,430.71
tce_bank,bench_increments_per_us,1700.68
tce_bank,bench_random_mixed_per_cycle,0.472
tce_bank,bench_random_updates_per_cycle,1.57
tce_bank,bench_workload_end_ns,15083.4
tce_bank,bench_workload_start_ns,12825.5
tce_bank,cell_area_um2,3227.6
tce_bank,core_area_um2,16226.1
tce_bank,die_area_um2,16226.1
tce_bank,excepted_endpoints,1502
tce_bank,exceptions,9
tce_bank,hold_slack_ns,0.018224
tce_bank,max_delays_ns,19.176
tce_bank,period_ns,1.176
tce_bank,power_mw,31.1928
tce_bank,setup_slack_ns,0.059827
tce_bank,synth_cells,18104
tce_bank,timed_endpoints,18434
tce_bank,wire_length_um,175211
tce_bank_1ghz,bench_allocation_wait_cycles,7
tce_bank_1ghz,bench_contention_fadd_latency_cycles,32
tce_bank_1ghz,bench_contention_latency_margin_cycles,30
tce_bank_1ghz,bench_fadd_latency_cycles,10
tce_bank_1ghz,bench_fadd_latency_port0_bank0,10
tce_bank_1ghz,bench_fadd_latency_port0_bank1,10
tce_bank_1ghz,bench_fadd_latency_port0_bank2,10
tce_bank_1ghz,bench_fadd_latency_port0_bank3,10
tce_bank_1ghz,bench_fadd_latency_port1_bank0,10
tce_bank_1ghz,bench_fadd_latency_port1_bank1,10
tce_bank_1ghz,bench_fadd_latency_port1_bank2,10
tce_bank_1ghz,bench_fadd_latency_port1_bank3,10
tce_bank_1ghz,bench_fadd_latency_port2_bank0,10
tce_bank_1ghz,bench_fadd_latency_port2_bank1,10
tce_bank_1ghz,bench_fadd_latency_port2_bank2,10
tce_bank_1ghz,bench_fadd_latency_port2_bank3,10
tce_bank_1ghz,bench_fadd_latency_port3_bank0,10
tce_bank_1ghz,bench_fadd_latency_port3_bank1,10
tce_bank_1ghz,bench_fadd_latency_port3_bank2,10
tce_bank_1ghz,bench_fadd_latency_port3_bank3,10
tce_bank_1ghz,bench_idle_end_ns,6382
tce_bank_1ghz,bench_idle_start_ns,382.71
tce_bank_1ghz,bench_increments_per_us,2000
tce_bank_1ghz,bench_random_mixed_per_cycle,0.455
tce_bank_1ghz,bench_random_updates_per_cycle,1.686
tce_bank_1ghz,bench_workload_end_ns,12843
tce_bank_1ghz,bench_workload_start_ns,10923
tce_bank_1ghz,cell_area_um2,3277.41
tce_bank_1ghz,core_area_um2,16226.1
tce_bank_1ghz,die_area_um2,16226.1
tce_bank_1ghz,excepted_endpoints,1502
tce_bank_1ghz,exceptions,9
tce_bank_1ghz,hold_slack_ns,0.017381
tce_bank_1ghz,max_delays_ns,19
tce_bank_1ghz,period_ns,1
tce_bank_1ghz,power_mw,35.7511
tce_bank_1ghz,setup_slack_ns,0.03497
tce_bank_1ghz,synth_cells,17924
tce_bank_1ghz,timed_endpoints,18434
tce_bank_1ghz,wire_length_um,162801
tce_bank_compact,bench_allocation_wait_cycles,7
tce_bank_compact,bench_contention_fadd_latency_cycles,32
tce_bank_compact,bench_contention_latency_margin_cycles,30
tce_bank_compact,bench_fadd_latency_cycles,10
tce_bank_compact,bench_fadd_latency_port0_bank0,10
tce_bank_compact,bench_fadd_latency_port0_bank1,10
tce_bank_compact,bench_fadd_latency_port0_bank2,10
tce_bank_compact,bench_fadd_latency_port0_bank3,10
tce_bank_compact,bench_fadd_latency_port1_bank0,10
tce_bank_compact,bench_fadd_latency_port1_bank1,10
tce_bank_compact,bench_fadd_latency_port1_bank2,10
tce_bank_compact,bench_fadd_latency_port1_bank3,10
tce_bank_compact,bench_fadd_latency_port2_bank0,10
tce_bank_compact,bench_fadd_latency_port2_bank1,10
tce_bank_compact,bench_fadd_latency_port2_bank2,10
tce_bank_compact,bench_fadd_latency_port2_bank3,10
tce_bank_compact,bench_fadd_latency_port3_bank0,10
tce_bank_compact,bench_fadd_latency_port3_bank1,10
tce_bank_compact,bench_fadd_latency_port3_bank2,10
tce_bank_compact,bench_fadd_latency_port3_bank3,10
tce_bank_compact,bench_idle_end_ns,7486.42
tce_bank_compact,bench_idle_start_ns,430.71
tce_bank_compact,bench_increments_per_us,1700.68
tce_bank_compact,bench_random_mixed_per_cycle,0.455
tce_bank_compact,bench_random_updates_per_cycle,1.686
tce_bank_compact,bench_workload_end_ns,15083.4
tce_bank_compact,bench_workload_start_ns,12825.5
tce_bank_compact,cell_area_um2,2415.85
tce_bank_compact,core_area_um2,14734.1
tce_bank_compact,die_area_um2,14734.1
tce_bank_compact,excepted_endpoints,1430
tce_bank_compact,exceptions,9
tce_bank_compact,hold_slack_ns,0.009061
tce_bank_compact,max_delays_ns,19.176
tce_bank_compact,period_ns,1.176
tce_bank_compact,power_mw,29.7942
tce_bank_compact,setup_slack_ns,0.112511
tce_bank_compact,synth_cells,13501
tce_bank_compact,timed_endpoints,13402
tce_bank_compact,wire_length_um,141522
tce_bank_lp,bench_allocation_wait_cycles,7
tce_bank_lp,bench_contention_fadd_latency_cycles,32
tce_bank_lp,bench_contention_latency_margin_cycles,30
tce_bank_lp,bench_fadd_latency_cycles,10
tce_bank_lp,bench_fadd_latency_port0_bank0,10
tce_bank_lp,bench_fadd_latency_port0_bank1,10
tce_bank_lp,bench_fadd_latency_port0_bank2,10
tce_bank_lp,bench_fadd_latency_port0_bank3,10
tce_bank_lp,bench_fadd_latency_port1_bank0,10
tce_bank_lp,bench_fadd_latency_port1_bank1,10
tce_bank_lp,bench_fadd_latency_port1_bank2,10
tce_bank_lp,bench_fadd_latency_port1_bank3,10
tce_bank_lp,bench_fadd_latency_port2_bank0,10
tce_bank_lp,bench_fadd_latency_port2_bank1,10
tce_bank_lp,bench_fadd_latency_port2_bank2,10
tce_bank_lp,bench_fadd_latency_port2_bank3,10
tce_bank_lp,bench_fadd_latency_port3_bank0,10
tce_bank_lp,bench_fadd_latency_port3_bank1,10
tce_bank_lp,bench_fadd_latency_port3_bank2,10
tce_bank_lp,bench_fadd_latency_port3_bank3,10
tce_bank_lp,bench_idle_end_ns,7486.42
tce_bank_lp,bench_idle_start_ns,430.71
tce_bank_lp,bench_increments_per_us,1700.68
tce_bank_lp,bench_random_mixed_per_cycle,0.455
tce_bank_lp,bench_random_updates_per_cycle,1.686
tce_bank_lp,bench_workload_end_ns,15083.4
tce_bank_lp,bench_workload_start_ns,12825.5
tce_bank_lp,cell_area_um2,3272.42
tce_bank_lp,core_area_um2,16226.1
tce_bank_lp,die_area_um2,16226.1
tce_bank_lp,excepted_endpoints,1622
tce_bank_lp,exceptions,9
tce_bank_lp,hold_slack_ns,0.017693
tce_bank_lp,max_delays_ns,19.176
tce_bank_lp,period_ns,1.176
tce_bank_lp,power_mw,28.3425
tce_bank_lp,setup_slack_ns,0.046612
tce_bank_lp,synth_cells,18389
tce_bank_lp,timed_endpoints,18554
tce_bank_lp,wire_length_um,183177
tce_bank_metal_eco,bench_allocation_wait_cycles,7
tce_bank_metal_eco,bench_contention_fadd_latency_cycles,32
tce_bank_metal_eco,bench_contention_latency_margin_cycles,30
tce_bank_metal_eco,bench_fadd_latency_cycles,10
tce_bank_metal_eco,bench_fadd_latency_port0_bank0,10
tce_bank_metal_eco,bench_fadd_latency_port0_bank1,10
tce_bank_metal_eco,bench_fadd_latency_port0_bank2,10
tce_bank_metal_eco,bench_fadd_latency_port0_bank3,10
tce_bank_metal_eco,bench_fadd_latency_port1_bank0,10
tce_bank_metal_eco,bench_fadd_latency_port1_bank1,10
tce_bank_metal_eco,bench_fadd_latency_port1_bank2,10
tce_bank_metal_eco,bench_fadd_latency_port1_bank3,10
tce_bank_metal_eco,bench_fadd_latency_port2_bank0,10
tce_bank_metal_eco,bench_fadd_latency_port2_bank1,10
tce_bank_metal_eco,bench_fadd_latency_port2_bank2,10
tce_bank_metal_eco,bench_fadd_latency_port2_bank3,10
tce_bank_metal_eco,bench_fadd_latency_port3_bank0,10
tce_bank_metal_eco,bench_fadd_latency_port3_bank1,10
tce_bank_metal_eco,bench_fadd_latency_port3_bank2,10
tce_bank_metal_eco,bench_fadd_latency_port3_bank3,10
tce_bank_metal_eco,bench_idle_end_ns,7486.42
tce_bank_metal_eco,bench_idle_start_ns,430.71
tce_bank_metal_eco,bench_increments_per_us,1700.68
tce_bank_metal_eco,bench_random_mixed_per_cycle,0.455
tce_bank_metal_eco,bench_random_updates_per_cycle,1.686
tce_bank_metal_eco,bench_workload_end_ns,15083.4
tce_bank_metal_eco,bench_workload_start_ns,12825.5
tce_bank_metal_eco,cell_area_um2,3261.17
tce_bank_metal_eco,core_area_um2,16226.1
tce_bank_metal_eco,die_area_um2,16226.1
tce_bank_metal_eco,excepted_endpoints,2002
tce_bank_metal_eco,exceptions,9
tce_bank_metal_eco,hold_slack_ns,0.017786
tce_bank_metal_eco,max_delays_ns,19.176
tce_bank_metal_eco,period_ns,1.176
tce_bank_metal_eco,power_mw,31.2008
tce_bank_metal_eco,setup_slack_ns,0.090109
tce_bank_metal_eco,synth_cells,18381
tce_bank_metal_eco,timed_endpoints,18437
tce_bank_metal_eco,wire_length_um,176340
tce_bank_respin,bench_allocation_wait_cycles,7
tce_bank_respin,bench_contention_fadd_latency_cycles,32
tce_bank_respin,bench_contention_latency_margin_cycles,30
tce_bank_respin,bench_fadd_latency_cycles,10
tce_bank_respin,bench_fadd_latency_port0_bank0,10
tce_bank_respin,bench_fadd_latency_port0_bank1,10
tce_bank_respin,bench_fadd_latency_port0_bank2,10
tce_bank_respin,bench_fadd_latency_port0_bank3,10
tce_bank_respin,bench_fadd_latency_port1_bank0,10
tce_bank_respin,bench_fadd_latency_port1_bank1,10
tce_bank_respin,bench_fadd_latency_port1_bank2,10
tce_bank_respin,bench_fadd_latency_port1_bank3,10
tce_bank_respin,bench_fadd_latency_port2_bank0,10
tce_bank_respin,bench_fadd_latency_port2_bank1,10
tce_bank_respin,bench_fadd_latency_port2_bank2,10
tce_bank_respin,bench_fadd_latency_port2_bank3,10
tce_bank_respin,bench_fadd_latency_port3_bank0,10
tce_bank_respin,bench_fadd_latency_port3_bank1,10
tce_bank_respin,bench_fadd_latency_port3_bank2,10
tce_bank_respin,bench_fadd_latency_port3_bank3,10
tce_bank_respin,bench_idle_end_ns,7486.42
tce_bank_respin,bench_idle_start_ns,430.71
tce_bank_respin,bench_increments_per_us,1700.68
tce_bank_respin,bench_queued_poison_rounds,33
tce_bank_respin,bench_random_mixed_per_cycle,1.178
tce_bank_respin,bench_random_updates_per_cycle,1.6826
tce_bank_respin,bench_steady_alone_appends_per_cycle,0.25
tce_bank_respin,bench_steady_behind_head_fires_per_cycle,0.25
tce_bank_respin,bench_steady_behind_head_increments_per_cycle,0.25
tce_bank_respin,bench_steady_refilled_fires_per_cycle,0.135
tce_bank_respin,bench_steady_refilled_increments_per_cycle,0.135
tce_bank_respin,bench_steady_replacing_fires_per_cycle,0.167
tce_bank_respin,bench_steady_replacing_increments_per_cycle,0.167
tce_bank_respin,bench_stream_fires_ahead,6
tce_bank_respin,bench_workload_end_ns,8356.66
tce_bank_respin,bench_workload_start_ns,6098.74
tce_bank_respin,cell_area_um2,3792.91
tce_bank_respin,core_area_um2,16226.1
tce_bank_respin,die_area_um2,16226.1
tce_bank_respin,excepted_endpoints,2010
tce_bank_respin,exceptions,9
tce_bank_respin,hold_slack_ns,0.016007
tce_bank_respin,max_delays_ns,19.176
tce_bank_respin,period_ns,1.176
tce_bank_respin,power_mw,29.4912
tce_bank_respin,setup_slack_ns,0.102054
tce_bank_respin,synth_cells,21343
tce_bank_respin,timed_endpoints,20546
tce_bank_respin,wire_length_um,203207
tce_bank_respin_1ghz,bench_allocation_wait_cycles,7
tce_bank_respin_1ghz,bench_contention_fadd_latency_cycles,32
tce_bank_respin_1ghz,bench_contention_latency_margin_cycles,30
tce_bank_respin_1ghz,bench_fadd_latency_cycles,10
tce_bank_respin_1ghz,bench_fadd_latency_port0_bank0,10
tce_bank_respin_1ghz,bench_fadd_latency_port0_bank1,10
tce_bank_respin_1ghz,bench_fadd_latency_port0_bank2,10
tce_bank_respin_1ghz,bench_fadd_latency_port0_bank3,10
tce_bank_respin_1ghz,bench_fadd_latency_port1_bank0,10
tce_bank_respin_1ghz,bench_fadd_latency_port1_bank1,10
tce_bank_respin_1ghz,bench_fadd_latency_port1_bank2,10
tce_bank_respin_1ghz,bench_fadd_latency_port1_bank3,10
tce_bank_respin_1ghz,bench_fadd_latency_port2_bank0,10
tce_bank_respin_1ghz,bench_fadd_latency_port2_bank1,10
tce_bank_respin_1ghz,bench_fadd_latency_port2_bank2,10
tce_bank_respin_1ghz,bench_fadd_latency_port2_bank3,10
tce_bank_respin_1ghz,bench_fadd_latency_port3_bank0,10
tce_bank_respin_1ghz,bench_fadd_latency_port3_bank1,10
tce_bank_respin_1ghz,bench_fadd_latency_port3_bank2,10
tce_bank_respin_1ghz,bench_fadd_latency_port3_bank3,10
tce_bank_respin_1ghz,bench_idle_end_ns,6382
tce_bank_respin_1ghz,bench_idle_start_ns,382.71
tce_bank_respin_1ghz,bench_increments_per_us,2000
tce_bank_respin_1ghz,bench_queued_poison_rounds,33
tce_bank_respin_1ghz,bench_random_mixed_per_cycle,1.178
tce_bank_respin_1ghz,bench_random_updates_per_cycle,1.6826
tce_bank_respin_1ghz,bench_steady_alone_appends_per_cycle,0.25
tce_bank_respin_1ghz,bench_steady_behind_head_fires_per_cycle,0.25
tce_bank_respin_1ghz,bench_steady_behind_head_increments_per_cycle,0.25
tce_bank_respin_1ghz,bench_steady_refilled_fires_per_cycle,0.135
tce_bank_respin_1ghz,bench_steady_refilled_increments_per_cycle,0.135
tce_bank_respin_1ghz,bench_steady_replacing_fires_per_cycle,0.167
tce_bank_respin_1ghz,bench_steady_replacing_increments_per_cycle,0.167
tce_bank_respin_1ghz,bench_stream_fires_ahead,6
tce_bank_respin_1ghz,bench_workload_end_ns,7123
tce_bank_respin_1ghz,bench_workload_start_ns,5203
tce_bank_respin_1ghz,cell_area_um2,3830.03
tce_bank_respin_1ghz,core_area_um2,16226.1
tce_bank_respin_1ghz,die_area_um2,16226.1
tce_bank_respin_1ghz,excepted_endpoints,1516
tce_bank_respin_1ghz,exceptions,9
tce_bank_respin_1ghz,hold_slack_ns,0.01825
tce_bank_respin_1ghz,max_delays_ns,19
tce_bank_respin_1ghz,period_ns,1
tce_bank_respin_1ghz,power_mw,33.5733
tce_bank_respin_1ghz,setup_slack_ns,0.017607
tce_bank_respin_1ghz,synth_cells,21929
tce_bank_respin_1ghz,timed_endpoints,20546
tce_bank_respin_1ghz,wire_length_um,204747
tce_bank_respin_compact,bench_allocation_wait_cycles,7
tce_bank_respin_compact,bench_contention_fadd_latency_cycles,32
tce_bank_respin_compact,bench_contention_latency_margin_cycles,30
tce_bank_respin_compact,bench_fadd_latency_cycles,10
tce_bank_respin_compact,bench_fadd_latency_port0_bank0,10
tce_bank_respin_compact,bench_fadd_latency_port0_bank1,10
tce_bank_respin_compact,bench_fadd_latency_port0_bank2,10
tce_bank_respin_compact,bench_fadd_latency_port0_bank3,10
tce_bank_respin_compact,bench_fadd_latency_port1_bank0,10
tce_bank_respin_compact,bench_fadd_latency_port1_bank1,10
tce_bank_respin_compact,bench_fadd_latency_port1_bank2,10
tce_bank_respin_compact,bench_fadd_latency_port1_bank3,10
tce_bank_respin_compact,bench_fadd_latency_port2_bank0,10
tce_bank_respin_compact,bench_fadd_latency_port2_bank1,10
tce_bank_respin_compact,bench_fadd_latency_port2_bank2,10
tce_bank_respin_compact,bench_fadd_latency_port2_bank3,10
tce_bank_respin_compact,bench_fadd_latency_port3_bank0,10
tce_bank_respin_compact,bench_fadd_latency_port3_bank1,10
tce_bank_respin_compact,bench_fadd_latency_port3_bank2,10
tce_bank_respin_compact,bench_fadd_latency_port3_bank3,10
tce_bank_respin_compact,bench_idle_end_ns,7486.42
tce_bank_respin_compact,bench_idle_start_ns,430.71
tce_bank_respin_compact,bench_increments_per_us,1700.68
tce_bank_respin_compact,bench_queued_poison_rounds,33
tce_bank_respin_compact,bench_random_mixed_per_cycle,1.178
tce_bank_respin_compact,bench_random_updates_per_cycle,1.6826
tce_bank_respin_compact,bench_steady_alone_appends_per_cycle,0.25
tce_bank_respin_compact,bench_steady_behind_head_fires_per_cycle,0.25
tce_bank_respin_compact,bench_steady_behind_head_increments_per_cycle,0.25
tce_bank_respin_compact,bench_steady_refilled_fires_per_cycle,0.135
tce_bank_respin_compact,bench_steady_refilled_increments_per_cycle,0.135
tce_bank_respin_compact,bench_steady_replacing_fires_per_cycle,0.167
tce_bank_respin_compact,bench_steady_replacing_increments_per_cycle,0.167
tce_bank_respin_compact,bench_stream_fires_ahead,6
tce_bank_respin_compact,bench_workload_end_ns,8356.66
tce_bank_respin_compact,bench_workload_start_ns,6098.74
tce_bank_respin_compact,cell_area_um2,2921.67
tce_bank_respin_compact,core_area_um2,14734.1
tce_bank_respin_compact,die_area_um2,14734.1
tce_bank_respin_compact,excepted_endpoints,1444
tce_bank_respin_compact,exceptions,9
tce_bank_respin_compact,hold_slack_ns,0.016344
tce_bank_respin_compact,max_delays_ns,19.176
tce_bank_respin_compact,period_ns,1.176
tce_bank_respin_compact,power_mw,28.2768
tce_bank_respin_compact,setup_slack_ns,0.055418
tce_bank_respin_compact,synth_cells,16783
tce_bank_respin_compact,timed_endpoints,15514
tce_bank_respin_compact,wire_length_um,164199
tce_bank_spare,bench_fadd_latency_cycles,10
tce_bank_spare,bench_fadd_latency_port0_bank0,10
tce_bank_spare,bench_fadd_latency_port0_bank1,10
tce_bank_spare,bench_fadd_latency_port0_bank2,10
tce_bank_spare,bench_fadd_latency_port0_bank3,10
tce_bank_spare,bench_fadd_latency_port1_bank0,10
tce_bank_spare,bench_fadd_latency_port1_bank1,10
tce_bank_spare,bench_fadd_latency_port1_bank2,10
tce_bank_spare,bench_fadd_latency_port1_bank3,10
tce_bank_spare,bench_fadd_latency_port2_bank0,10
tce_bank_spare,bench_fadd_latency_port2_bank1,10
tce_bank_spare,bench_fadd_latency_port2_bank2,10
tce_bank_spare,bench_fadd_latency_port2_bank3,10
tce_bank_spare,bench_fadd_latency_port3_bank0,10
tce_bank_spare,bench_fadd_latency_port3_bank1,10
tce_bank_spare,bench_fadd_latency_port3_bank2,10
tce_bank_spare,bench_fadd_latency_port3_bank3,10
tce_bank_spare,bench_idle_end_ns,7486.42
tce_bank_spare,bench_idle_start_ns,430.71
tce_bank_spare,bench_increments_per_us,1700.68
tce_bank_spare,bench_random_mixed_per_cycle,0.472
tce_bank_spare,bench_random_updates_per_cycle,1.57
tce_bank_spare,bench_workload_end_ns,15083.4
tce_bank_spare,bench_workload_start_ns,12825.5
tce_bank_spare,cell_area_um2,3261.17
tce_bank_spare,core_area_um2,16226.1
tce_bank_spare,die_area_um2,16226.1
tce_bank_spare,excepted_endpoints,1502
tce_bank_spare,exceptions,9
tce_bank_spare,hold_slack_ns,0.017787
tce_bank_spare,max_delays_ns,19.176
tce_bank_spare,period_ns,1.176
tce_bank_spare,power_mw,31.1993
tce_bank_spare,setup_slack_ns,0.090006
tce_bank_spare,synth_cells,18104
tce_bank_spare,timed_endpoints,18434
tce_bank_spare,wire_length_um,175024
tce_top,bench_fadd_latency_cycles,10
tce_top,bench_fadd_latency_port0_bank0,10
tce_top,bench_fadd_latency_port0_bank1,10
tce_top,bench_fadd_latency_port0_bank2,10
tce_top,bench_fadd_latency_port0_bank3,10
tce_top,bench_fadd_latency_port1_bank0,10
tce_top,bench_fadd_latency_port1_bank1,10
tce_top,bench_fadd_latency_port1_bank2,10
tce_top,bench_fadd_latency_port1_bank3,10
tce_top,bench_fadd_latency_port2_bank0,10
tce_top,bench_fadd_latency_port2_bank1,10
tce_top,bench_fadd_latency_port2_bank2,10
tce_top,bench_fadd_latency_port2_bank3,10
tce_top,bench_fadd_latency_port3_bank0,10
tce_top,bench_fadd_latency_port3_bank1,10
tce_top,bench_fadd_latency_port3_bank2,10
tce_top,bench_fadd_latency_port3_bank3,10
tce_top,bench_idle_end_ns,7486.42
tce_top,bench_idle_start_ns,430.71
tce_top,bench_increments_per_us,1700.68
tce_top,bench_random_mixed_per_cycle,0.472
tce_top,bench_random_updates_per_cycle,1.57
tce_top,bench_workload_end_ns,15083.4
tce_top,bench_workload_start_ns,12825.5
tce_top,cell_area_um2,2861.81
tce_top,core_area_um2,78879
tce_top,die_area_um2,78879
tce_top,excepted_endpoints,2482
tce_top,exceptions,11
tce_top,hold_slack_ns,0.019371
tce_top,max_delays_ns,19.176
tce_top,period_ns,1.176
tce_top,power_mw,129.338
tce_top,setup_slack_ns,0.096893
tce_top,synth_cells,14341
tce_top,timed_endpoints,17096
tce_top,wire_length_um,229423
tce_top_1ghz,bench_allocation_wait_cycles,7
tce_top_1ghz,bench_contention_fadd_latency_cycles,32
tce_top_1ghz,bench_contention_latency_margin_cycles,30
tce_top_1ghz,bench_fadd_latency_cycles,10
tce_top_1ghz,bench_fadd_latency_port0_bank0,10
tce_top_1ghz,bench_fadd_latency_port0_bank1,10
tce_top_1ghz,bench_fadd_latency_port0_bank2,10
tce_top_1ghz,bench_fadd_latency_port0_bank3,10
tce_top_1ghz,bench_fadd_latency_port1_bank0,10
tce_top_1ghz,bench_fadd_latency_port1_bank1,10
tce_top_1ghz,bench_fadd_latency_port1_bank2,10
tce_top_1ghz,bench_fadd_latency_port1_bank3,10
tce_top_1ghz,bench_fadd_latency_port2_bank0,10
tce_top_1ghz,bench_fadd_latency_port2_bank1,10
tce_top_1ghz,bench_fadd_latency_port2_bank2,10
tce_top_1ghz,bench_fadd_latency_port2_bank3,10
tce_top_1ghz,bench_fadd_latency_port3_bank0,10
tce_top_1ghz,bench_fadd_latency_port3_bank1,10
tce_top_1ghz,bench_fadd_latency_port3_bank2,10
tce_top_1ghz,bench_fadd_latency_port3_bank3,10
tce_top_1ghz,bench_idle_end_ns,6382
tce_top_1ghz,bench_idle_start_ns,382.71
tce_top_1ghz,bench_increments_per_us,2000
tce_top_1ghz,bench_random_mixed_per_cycle,0.455
tce_top_1ghz,bench_random_updates_per_cycle,1.686
tce_top_1ghz,bench_workload_end_ns,12843
tce_top_1ghz,bench_workload_start_ns,10923
tce_top_1ghz,cell_area_um2,3124.87
tce_top_1ghz,core_area_um2,78879
tce_top_1ghz,die_area_um2,78879
tce_top_1ghz,excepted_endpoints,2626
tce_top_1ghz,exceptions,11
tce_top_1ghz,hold_slack_ns,0.018472
tce_top_1ghz,max_delays_ns,19
tce_top_1ghz,period_ns,1
tce_top_1ghz,power_mw,148.105
tce_top_1ghz,setup_slack_ns,0.018548
tce_top_1ghz,synth_cells,15396
tce_top_1ghz,timed_endpoints,17384
tce_top_1ghz,wire_length_um,259851
tce_top_compact,bench_allocation_wait_cycles,7
tce_top_compact,bench_contention_fadd_latency_cycles,32
tce_top_compact,bench_contention_latency_margin_cycles,30
tce_top_compact,bench_fadd_latency_cycles,10
tce_top_compact,bench_fadd_latency_port0_bank0,10
tce_top_compact,bench_fadd_latency_port0_bank1,10
tce_top_compact,bench_fadd_latency_port0_bank2,10
tce_top_compact,bench_fadd_latency_port0_bank3,10
tce_top_compact,bench_fadd_latency_port1_bank0,10
tce_top_compact,bench_fadd_latency_port1_bank1,10
tce_top_compact,bench_fadd_latency_port1_bank2,10
tce_top_compact,bench_fadd_latency_port1_bank3,10
tce_top_compact,bench_fadd_latency_port2_bank0,10
tce_top_compact,bench_fadd_latency_port2_bank1,10
tce_top_compact,bench_fadd_latency_port2_bank2,10
tce_top_compact,bench_fadd_latency_port2_bank3,10
tce_top_compact,bench_fadd_latency_port3_bank0,10
tce_top_compact,bench_fadd_latency_port3_bank1,10
tce_top_compact,bench_fadd_latency_port3_bank2,10
tce_top_compact,bench_fadd_latency_port3_bank3,10
tce_top_compact,bench_idle_end_ns,7486.42
tce_top_compact,bench_idle_start_ns,430.71
tce_top_compact,bench_increments_per_us,1700.68
tce_top_compact,bench_random_mixed_per_cycle,0.455
tce_top_compact,bench_random_updates_per_cycle,1.686
tce_top_compact,bench_workload_end_ns,15083.4
tce_top_compact,bench_workload_start_ns,12825.5
tce_top_compact,cell_area_um2,3017.16
tce_top_compact,core_area_um2,72328.5
tce_top_compact,die_area_um2,72328.5
tce_top_compact,excepted_endpoints,2626
tce_top_compact,exceptions,11
tce_top_compact,hold_slack_ns,0.017995
tce_top_compact,max_delays_ns,19.176
tce_top_compact,period_ns,1.176
tce_top_compact,power_mw,123.845
tce_top_compact,setup_slack_ns,0.02566
tce_top_compact,synth_cells,15194
tce_top_compact,timed_endpoints,17384
tce_top_compact,wire_length_um,241580
tce_top_eco,bench_allocation_wait_cycles,7
tce_top_eco,bench_contention_fadd_latency_cycles,32
tce_top_eco,bench_contention_latency_margin_cycles,30
tce_top_eco,bench_fadd_latency_cycles,10
tce_top_eco,bench_fadd_latency_port0_bank0,10
tce_top_eco,bench_fadd_latency_port0_bank1,10
tce_top_eco,bench_fadd_latency_port0_bank2,10
tce_top_eco,bench_fadd_latency_port0_bank3,10
tce_top_eco,bench_fadd_latency_port1_bank0,10
tce_top_eco,bench_fadd_latency_port1_bank1,10
tce_top_eco,bench_fadd_latency_port1_bank2,10
tce_top_eco,bench_fadd_latency_port1_bank3,10
tce_top_eco,bench_fadd_latency_port2_bank0,10
tce_top_eco,bench_fadd_latency_port2_bank1,10
tce_top_eco,bench_fadd_latency_port2_bank2,10
tce_top_eco,bench_fadd_latency_port2_bank3,10
tce_top_eco,bench_fadd_latency_port3_bank0,10
tce_top_eco,bench_fadd_latency_port3_bank1,10
tce_top_eco,bench_fadd_latency_port3_bank2,10
tce_top_eco,bench_fadd_latency_port3_bank3,10
tce_top_eco,bench_idle_end_ns,7486.42
tce_top_eco,bench_idle_start_ns,430.71
tce_top_eco,bench_increments_per_us,1700.68
tce_top_eco,bench_random_mixed_per_cycle,0.455
tce_top_eco,bench_random_updates_per_cycle,1.686
tce_top_eco,bench_workload_end_ns,15083.4
tce_top_eco,bench_workload_start_ns,12825.5
tce_top_eco,cell_area_um2,3006.73
tce_top_eco,core_area_um2,78879
tce_top_eco,die_area_um2,78879
tce_top_eco,excepted_endpoints,2626
tce_top_eco,exceptions,11
tce_top_eco,hold_slack_ns,0.017548
tce_top_eco,max_delays_ns,19.176
tce_top_eco,period_ns,1.176
tce_top_eco,power_mw,129.508
tce_top_eco,setup_slack_ns,0.058225
tce_top_eco,synth_cells,15194
tce_top_eco,timed_endpoints,17384
tce_top_eco,wire_length_um,246041
tce_top_lp,bench_allocation_wait_cycles,7
tce_top_lp,bench_contention_fadd_latency_cycles,32
tce_top_lp,bench_contention_latency_margin_cycles,30
tce_top_lp,bench_fadd_latency_cycles,10
tce_top_lp,bench_fadd_latency_port0_bank0,10
tce_top_lp,bench_fadd_latency_port0_bank1,10
tce_top_lp,bench_fadd_latency_port0_bank2,10
tce_top_lp,bench_fadd_latency_port0_bank3,10
tce_top_lp,bench_fadd_latency_port1_bank0,10
tce_top_lp,bench_fadd_latency_port1_bank1,10
tce_top_lp,bench_fadd_latency_port1_bank2,10
tce_top_lp,bench_fadd_latency_port1_bank3,10
tce_top_lp,bench_fadd_latency_port2_bank0,10
tce_top_lp,bench_fadd_latency_port2_bank1,10
tce_top_lp,bench_fadd_latency_port2_bank2,10
tce_top_lp,bench_fadd_latency_port2_bank3,10
tce_top_lp,bench_fadd_latency_port3_bank0,10
tce_top_lp,bench_fadd_latency_port3_bank1,10
tce_top_lp,bench_fadd_latency_port3_bank2,10
tce_top_lp,bench_fadd_latency_port3_bank3,10
tce_top_lp,bench_idle_end_ns,7486.42
tce_top_lp,bench_idle_start_ns,430.71
tce_top_lp,bench_increments_per_us,1700.68
tce_top_lp,bench_random_mixed_per_cycle,0.455
tce_top_lp,bench_random_updates_per_cycle,1.686
tce_top_lp,bench_workload_end_ns,15083.4
tce_top_lp,bench_workload_start_ns,12825.5
tce_top_lp,cell_area_um2,3158.09
tce_top_lp,core_area_um2,78879
tce_top_lp,die_area_um2,78879
tce_top_lp,excepted_endpoints,2626
tce_top_lp,exceptions,11
tce_top_lp,hold_slack_ns,0.008153
tce_top_lp,max_delays_ns,19.176
tce_top_lp,period_ns,1.176
tce_top_lp,power_mw,118.02
tce_top_lp,setup_slack_ns,0.086413
tce_top_lp,synth_cells,15194
tce_top_lp,timed_endpoints,17384
tce_top_lp,wire_length_um,244606
tce_top_metal_eco,bench_allocation_wait_cycles,7
tce_top_metal_eco,bench_contention_fadd_latency_cycles,32
tce_top_metal_eco,bench_contention_latency_margin_cycles,30
tce_top_metal_eco,bench_fadd_latency_cycles,10
tce_top_metal_eco,bench_fadd_latency_port0_bank0,10
tce_top_metal_eco,bench_fadd_latency_port0_bank1,10
tce_top_metal_eco,bench_fadd_latency_port0_bank2,10
tce_top_metal_eco,bench_fadd_latency_port0_bank3,10
tce_top_metal_eco,bench_fadd_latency_port1_bank0,10
tce_top_metal_eco,bench_fadd_latency_port1_bank1,10
tce_top_metal_eco,bench_fadd_latency_port1_bank2,10
tce_top_metal_eco,bench_fadd_latency_port1_bank3,10
tce_top_metal_eco,bench_fadd_latency_port2_bank0,10
tce_top_metal_eco,bench_fadd_latency_port2_bank1,10
tce_top_metal_eco,bench_fadd_latency_port2_bank2,10
tce_top_metal_eco,bench_fadd_latency_port2_bank3,10
tce_top_metal_eco,bench_fadd_latency_port3_bank0,10
tce_top_metal_eco,bench_fadd_latency_port3_bank1,10
tce_top_metal_eco,bench_fadd_latency_port3_bank2,10
tce_top_metal_eco,bench_fadd_latency_port3_bank3,10
tce_top_metal_eco,bench_idle_end_ns,7486.42
tce_top_metal_eco,bench_idle_start_ns,430.71
tce_top_metal_eco,bench_increments_per_us,1700.68
tce_top_metal_eco,bench_random_mixed_per_cycle,0.455
tce_top_metal_eco,bench_random_updates_per_cycle,1.686
tce_top_metal_eco,bench_workload_end_ns,15083.4
tce_top_metal_eco,bench_workload_start_ns,12825.5
tce_top_metal_eco,cell_area_um2,2984.95
tce_top_metal_eco,core_area_um2,78879
tce_top_metal_eco,die_area_um2,78879
tce_top_metal_eco,excepted_endpoints,2624
tce_top_metal_eco,exceptions,11
tce_top_metal_eco,hold_slack_ns,0.018917
tce_top_metal_eco,max_delays_ns,19.176
tce_top_metal_eco,period_ns,1.176
tce_top_metal_eco,power_mw,129.471
tce_top_metal_eco,setup_slack_ns,0.059262
tce_top_metal_eco,synth_cells,15470
tce_top_metal_eco,timed_endpoints,17384
tce_top_metal_eco,wire_length_um,248410
tce_top_respin,bench_allocation_wait_cycles,7
tce_top_respin,bench_contention_fadd_latency_cycles,32
tce_top_respin,bench_contention_latency_margin_cycles,30
tce_top_respin,bench_fadd_latency_cycles,10
tce_top_respin,bench_fadd_latency_port0_bank0,10
tce_top_respin,bench_fadd_latency_port0_bank1,10
tce_top_respin,bench_fadd_latency_port0_bank2,10
tce_top_respin,bench_fadd_latency_port0_bank3,10
tce_top_respin,bench_fadd_latency_port1_bank0,10
tce_top_respin,bench_fadd_latency_port1_bank1,10
tce_top_respin,bench_fadd_latency_port1_bank2,10
tce_top_respin,bench_fadd_latency_port1_bank3,10
tce_top_respin,bench_fadd_latency_port2_bank0,10
tce_top_respin,bench_fadd_latency_port2_bank1,10
tce_top_respin,bench_fadd_latency_port2_bank2,10
tce_top_respin,bench_fadd_latency_port2_bank3,10
tce_top_respin,bench_fadd_latency_port3_bank0,10
tce_top_respin,bench_fadd_latency_port3_bank1,10
tce_top_respin,bench_fadd_latency_port3_bank2,10
tce_top_respin,bench_fadd_latency_port3_bank3,10
tce_top_respin,bench_idle_end_ns,7486.42
tce_top_respin,bench_idle_start_ns,430.71
tce_top_respin,bench_increments_per_us,1700.68
tce_top_respin,bench_queued_poison_rounds,33
tce_top_respin,bench_random_mixed_per_cycle,1.178
tce_top_respin,bench_random_updates_per_cycle,1.6826
tce_top_respin,bench_steady_alone_appends_per_cycle,0.25
tce_top_respin,bench_steady_behind_head_fires_per_cycle,0.25
tce_top_respin,bench_steady_behind_head_increments_per_cycle,0.25
tce_top_respin,bench_steady_refilled_fires_per_cycle,0.135
tce_top_respin,bench_steady_refilled_increments_per_cycle,0.135
tce_top_respin,bench_steady_replacing_fires_per_cycle,0.167
tce_top_respin,bench_steady_replacing_increments_per_cycle,0.167
tce_top_respin,bench_stream_fires_ahead,6
tce_top_respin,bench_workload_end_ns,8356.66
tce_top_respin,bench_workload_start_ns,6098.74
tce_top_respin,cell_area_um2,3021.05
tce_top_respin,core_area_um2,78879
tce_top_respin,die_area_um2,78879
tce_top_respin,excepted_endpoints,2624
tce_top_respin,exceptions,11
tce_top_respin,hold_slack_ns,0.018709
tce_top_respin,max_delays_ns,19.176
tce_top_respin,period_ns,1.176
tce_top_respin,power_mw,122.269
tce_top_respin,setup_slack_ns,0.006716
tce_top_respin,synth_cells,15456
tce_top_respin,timed_endpoints,17384
tce_top_respin,wire_length_um,252138
tce_top_respin_1ghz,bench_allocation_wait_cycles,7
tce_top_respin_1ghz,bench_contention_fadd_latency_cycles,32
tce_top_respin_1ghz,bench_contention_latency_margin_cycles,30
tce_top_respin_1ghz,bench_fadd_latency_cycles,10
tce_top_respin_1ghz,bench_fadd_latency_port0_bank0,10
tce_top_respin_1ghz,bench_fadd_latency_port0_bank1,10
tce_top_respin_1ghz,bench_fadd_latency_port0_bank2,10
tce_top_respin_1ghz,bench_fadd_latency_port0_bank3,10
tce_top_respin_1ghz,bench_fadd_latency_port1_bank0,10
tce_top_respin_1ghz,bench_fadd_latency_port1_bank1,10
tce_top_respin_1ghz,bench_fadd_latency_port1_bank2,10
tce_top_respin_1ghz,bench_fadd_latency_port1_bank3,10
tce_top_respin_1ghz,bench_fadd_latency_port2_bank0,10
tce_top_respin_1ghz,bench_fadd_latency_port2_bank1,10
tce_top_respin_1ghz,bench_fadd_latency_port2_bank2,10
tce_top_respin_1ghz,bench_fadd_latency_port2_bank3,10
tce_top_respin_1ghz,bench_fadd_latency_port3_bank0,10
tce_top_respin_1ghz,bench_fadd_latency_port3_bank1,10
tce_top_respin_1ghz,bench_fadd_latency_port3_bank2,10
tce_top_respin_1ghz,bench_fadd_latency_port3_bank3,10
tce_top_respin_1ghz,bench_idle_end_ns,6382
tce_top_respin_1ghz,bench_idle_start_ns,382.71
tce_top_respin_1ghz,bench_increments_per_us,2000
tce_top_respin_1ghz,bench_queued_poison_rounds,33
tce_top_respin_1ghz,bench_random_mixed_per_cycle,1.178
tce_top_respin_1ghz,bench_random_updates_per_cycle,1.6826
tce_top_respin_1ghz,bench_steady_alone_appends_per_cycle,0.25
tce_top_respin_1ghz,bench_steady_behind_head_fires_per_cycle,0.25
tce_top_respin_1ghz,bench_steady_behind_head_increments_per_cycle,0.25
tce_top_respin_1ghz,bench_steady_refilled_fires_per_cycle,0.135
tce_top_respin_1ghz,bench_steady_refilled_increments_per_cycle,0.135
tce_top_respin_1ghz,bench_steady_replacing_fires_per_cycle,0.167
tce_top_respin_1ghz,bench_steady_replacing_increments_per_cycle,0.167
tce_top_respin_1ghz,bench_stream_fires_ahead,6
tce_top_respin_1ghz,bench_workload_end_ns,7123
tce_top_respin_1ghz,bench_workload_start_ns,5203
tce_top_respin_1ghz,cell_area_um2,3040.66
tce_top_respin_1ghz,core_area_um2,78879
tce_top_respin_1ghz,die_area_um2,78879
tce_top_respin_1ghz,excepted_endpoints,2626
tce_top_respin_1ghz,exceptions,11
tce_top_respin_1ghz,hold_slack_ns,0.016349
tce_top_respin_1ghz,max_delays_ns,19
tce_top_respin_1ghz,period_ns,1
tce_top_respin_1ghz,power_mw,139.016
tce_top_respin_1ghz,setup_slack_ns,0.015935
tce_top_respin_1ghz,synth_cells,15289
tce_top_respin_1ghz,timed_endpoints,17384
tce_top_respin_1ghz,wire_length_um,252055
tce_top_respin_compact,bench_allocation_wait_cycles,7
tce_top_respin_compact,bench_contention_fadd_latency_cycles,32
tce_top_respin_compact,bench_contention_latency_margin_cycles,30
tce_top_respin_compact,bench_fadd_latency_cycles,10
tce_top_respin_compact,bench_fadd_latency_port0_bank0,10
tce_top_respin_compact,bench_fadd_latency_port0_bank1,10
tce_top_respin_compact,bench_fadd_latency_port0_bank2,10
tce_top_respin_compact,bench_fadd_latency_port0_bank3,10
tce_top_respin_compact,bench_fadd_latency_port1_bank0,10
tce_top_respin_compact,bench_fadd_latency_port1_bank1,10
tce_top_respin_compact,bench_fadd_latency_port1_bank2,10
tce_top_respin_compact,bench_fadd_latency_port1_bank3,10
tce_top_respin_compact,bench_fadd_latency_port2_bank0,10
tce_top_respin_compact,bench_fadd_latency_port2_bank1,10
tce_top_respin_compact,bench_fadd_latency_port2_bank2,10
tce_top_respin_compact,bench_fadd_latency_port2_bank3,10
tce_top_respin_compact,bench_fadd_latency_port3_bank0,10
tce_top_respin_compact,bench_fadd_latency_port3_bank1,10
tce_top_respin_compact,bench_fadd_latency_port3_bank2,10
tce_top_respin_compact,bench_fadd_latency_port3_bank3,10
tce_top_respin_compact,bench_idle_end_ns,7486.42
tce_top_respin_compact,bench_idle_start_ns,430.71
tce_top_respin_compact,bench_increments_per_us,1700.68
tce_top_respin_compact,bench_queued_poison_rounds,33
tce_top_respin_compact,bench_random_mixed_per_cycle,1.178
tce_top_respin_compact,bench_random_updates_per_cycle,1.6826
tce_top_respin_compact,bench_steady_alone_appends_per_cycle,0.25
tce_top_respin_compact,bench_steady_behind_head_fires_per_cycle,0.25
tce_top_respin_compact,bench_steady_behind_head_increments_per_cycle,0.25
tce_top_respin_compact,bench_steady_refilled_fires_per_cycle,0.135
tce_top_respin_compact,bench_steady_refilled_increments_per_cycle,0.135
tce_top_respin_compact,bench_steady_replacing_fires_per_cycle,0.167
tce_top_respin_compact,bench_steady_replacing_increments_per_cycle,0.167
tce_top_respin_compact,bench_stream_fires_ahead,6
tce_top_respin_compact,bench_workload_end_ns,8356.66
tce_top_respin_compact,bench_workload_start_ns,6098.74
tce_top_respin_compact,cell_area_um2,3118.17
tce_top_respin_compact,core_area_um2,72328.5
tce_top_respin_compact,die_area_um2,72328.5
tce_top_respin_compact,excepted_endpoints,2626
tce_top_respin_compact,exceptions,11
tce_top_respin_compact,hold_slack_ns,0.01898
tce_top_respin_compact,max_delays_ns,19.176
tce_top_respin_compact,period_ns,1.176
tce_top_respin_compact,power_mw,117.621
tce_top_respin_compact,setup_slack_ns,0.055642
tce_top_respin_compact,synth_cells,15266
tce_top_respin_compact,timed_endpoints,17384
tce_top_respin_compact,wire_length_um,248518
tce_top_spare,bench_allocation_wait_cycles,7
tce_top_spare,bench_contention_fadd_latency_cycles,32
tce_top_spare,bench_contention_latency_margin_cycles,30
tce_top_spare,bench_fadd_latency_cycles,10
tce_top_spare,bench_fadd_latency_port0_bank0,10
tce_top_spare,bench_fadd_latency_port0_bank1,10
tce_top_spare,bench_fadd_latency_port0_bank2,10
tce_top_spare,bench_fadd_latency_port0_bank3,10
tce_top_spare,bench_fadd_latency_port1_bank0,10
tce_top_spare,bench_fadd_latency_port1_bank1,10
tce_top_spare,bench_fadd_latency_port1_bank2,10
tce_top_spare,bench_fadd_latency_port1_bank3,10
tce_top_spare,bench_fadd_latency_port2_bank0,10
tce_top_spare,bench_fadd_latency_port2_bank1,10
tce_top_spare,bench_fadd_latency_port2_bank2,10
tce_top_spare,bench_fadd_latency_port2_bank3,10
tce_top_spare,bench_fadd_latency_port3_bank0,10
tce_top_spare,bench_fadd_latency_port3_bank1,10
tce_top_spare,bench_fadd_latency_port3_bank2,10
tce_top_spare,bench_fadd_latency_port3_bank3,10
tce_top_spare,bench_idle_end_ns,7486.42
tce_top_spare,bench_idle_start_ns,430.71
tce_top_spare,bench_increments_per_us,1700.68
tce_top_spare,bench_random_mixed_per_cycle,0.455
tce_top_spare,bench_random_updates_per_cycle,1.686
tce_top_spare,bench_workload_end_ns,15083.4
tce_top_spare,bench_workload_start_ns,12825.5
tce_top_spare,cell_area_um2,2984.95
tce_top_spare,core_area_um2,78879
tce_top_spare,die_area_um2,78879
tce_top_spare,excepted_endpoints,2626
tce_top_spare,exceptions,11
tce_top_spare,hold_slack_ns,0.018796
tce_top_spare,max_delays_ns,19.176
tce_top_spare,period_ns,1.176
tce_top_spare,power_mw,129.464
tce_top_spare,setup_slack_ns,0.059167
tce_top_spare,synth_cells,15194
tce_top_spare,timed_endpoints,17384
tce_top_spare,wire_length_um,247412
