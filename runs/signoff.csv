name,figure,value
quirpon_rts,bench_events_per_cycle,1.019
quirpon_rts,bench_events_per_cycle_2to1,1.073
quirpon_rts,bench_events_per_cycle_saturation,1.11
quirpon_rts,bench_idle_end_ns,25643.8
quirpon_rts,bench_idle_start_ns,3403.8
quirpon_rts,bench_link_accesses_per_cycle,1.337
quirpon_rts,bench_link_accesses_per_cycle_2to1,1.593
quirpon_rts,bench_link_accesses_per_cycle_saturation,1.662
quirpon_rts,bench_parked_end_ns,86555.9
quirpon_rts,bench_parked_start_ns,64316.4
quirpon_rts,bench_workload_end_ns,171982
quirpon_rts,bench_workload_start_ns,138621
quirpon_rts,cell_area_um2,7932.41
quirpon_rts,core_area_um2,29687.6
quirpon_rts,die_area_um2,31201.1
quirpon_rts,excepted_endpoints,576
quirpon_rts,exceptions,15
quirpon_rts,hold_slack_ns,0.011648
quirpon_rts,max_delays_ns,1.1
quirpon_rts,period_ns,1.111
quirpon_rts,power_mw,67.3259
quirpon_rts,setup_slack_ns,0.063398
quirpon_rts,synth_cells,40411
quirpon_rts,timed_endpoints,57232
quirpon_rts,wire_length_um,472679
quirpon_rts-eco,bench_events_per_cycle,1.019
quirpon_rts-eco,bench_events_per_cycle_2to1,1.073
quirpon_rts-eco,bench_events_per_cycle_saturation,1.11
quirpon_rts-eco,bench_idle_end_ns,25643.8
quirpon_rts-eco,bench_idle_start_ns,3403.8
quirpon_rts-eco,bench_link_accesses_per_cycle,1.337
quirpon_rts-eco,bench_link_accesses_per_cycle_2to1,1.593
quirpon_rts-eco,bench_link_accesses_per_cycle_saturation,1.662
quirpon_rts-eco,bench_parked_end_ns,86555.9
quirpon_rts-eco,bench_parked_start_ns,64316.4
quirpon_rts-eco,bench_workload_end_ns,171982
quirpon_rts-eco,bench_workload_start_ns,138621
quirpon_rts-eco,cell_area_um2,7960.58
quirpon_rts-eco,core_area_um2,29687.6
quirpon_rts-eco,die_area_um2,31201.1
quirpon_rts-eco,eco_cells_changed,376
quirpon_rts-eco,excepted_endpoints,576
quirpon_rts-eco,exceptions,15
quirpon_rts-eco,hold_slack_ns,0.011648
quirpon_rts-eco,max_delays_ns,1.1
quirpon_rts-eco,period_ns,1.111
quirpon_rts-eco,power_mw,67.4212
quirpon_rts-eco,setup_slack_ns,0.024974
quirpon_rts-eco,synth_cells,41075
quirpon_rts-eco,timed_endpoints,57252
quirpon_rts-eco,wire_length_um,484791
quirpon_rts-eco2,bench_events_per_cycle,1.024
quirpon_rts-eco2,bench_events_per_cycle_2to1,1.079
quirpon_rts-eco2,bench_events_per_cycle_saturation,1.118
quirpon_rts-eco2,bench_idle_end_ns,25643.8
quirpon_rts-eco2,bench_idle_start_ns,3403.8
quirpon_rts-eco2,bench_link_accesses_per_cycle,1.344
quirpon_rts-eco2,bench_link_accesses_per_cycle_2to1,1.587
quirpon_rts-eco2,bench_link_accesses_per_cycle_saturation,1.729
quirpon_rts-eco2,bench_parked_end_ns,104750
quirpon_rts-eco2,bench_parked_start_ns,82511.4
quirpon_rts-eco2,bench_workload_end_ns,171982
quirpon_rts-eco2,bench_workload_start_ns,138621
quirpon_rts-eco2,cell_area_um2,7993.05
quirpon_rts-eco2,core_area_um2,29687.6
quirpon_rts-eco2,die_area_um2,31201.1
quirpon_rts-eco2,eco2_cells_changed,808
quirpon_rts-eco2,eco2_cells_moved,0
quirpon_rts-eco2,excepted_endpoints,578
quirpon_rts-eco2,exceptions,15
quirpon_rts-eco2,hold_slack_ns,0.010595
quirpon_rts-eco2,max_delays_ns,1.1
quirpon_rts-eco2,period_ns,1.111
quirpon_rts-eco2,power_mw,67.3374
quirpon_rts-eco2,setup_slack_ns,0.039203
quirpon_rts-eco2,synth_cells,40306
quirpon_rts-eco2,timed_endpoints,57623
quirpon_rts-eco2,wire_length_um,479958
quirpon_rts-metal,bench_events_per_cycle,1.019
quirpon_rts-metal,bench_events_per_cycle_2to1,1.073
quirpon_rts-metal,bench_events_per_cycle_saturation,1.11
quirpon_rts-metal,bench_idle_end_ns,25643.8
quirpon_rts-metal,bench_idle_start_ns,3403.8
quirpon_rts-metal,bench_link_accesses_per_cycle,1.337
quirpon_rts-metal,bench_link_accesses_per_cycle_2to1,1.593
quirpon_rts-metal,bench_link_accesses_per_cycle_saturation,1.662
quirpon_rts-metal,bench_parked_end_ns,104750
quirpon_rts-metal,bench_parked_start_ns,82511.4
quirpon_rts-metal,bench_workload_end_ns,171982
quirpon_rts-metal,bench_workload_start_ns,138621
quirpon_rts-metal,cell_area_um2,7960.58
quirpon_rts-metal,core_area_um2,29687.6
quirpon_rts-metal,die_area_um2,31201.1
quirpon_rts-metal,excepted_endpoints,576
quirpon_rts-metal,exceptions,15
quirpon_rts-metal,hold_slack_ns,0.011648
quirpon_rts-metal,max_delays_ns,1.1
quirpon_rts-metal,metal_cells_changed,0
quirpon_rts-metal,period_ns,1.111
quirpon_rts-metal,power_mw,67.4213
quirpon_rts-metal,setup_slack_ns,0.024924
quirpon_rts-metal,synth_cells,40584
quirpon_rts-metal,timed_endpoints,57252
quirpon_rts-metal,wire_length_um,484888
quirpon_rts_1ghz,bench_events_per_cycle,1.019
quirpon_rts_1ghz,bench_events_per_cycle_2to1,1.086
quirpon_rts_1ghz,bench_events_per_cycle_saturation,1.112
quirpon_rts_1ghz,bench_idle_end_ns,23061
quirpon_rts_1ghz,bench_idle_start_ns,3061
quirpon_rts_1ghz,bench_link_accesses_per_cycle,1.337
quirpon_rts_1ghz,bench_link_accesses_per_cycle_2to1,1.604
quirpon_rts_1ghz,bench_link_accesses_per_cycle_saturation,1.667
quirpon_rts_1ghz,bench_parked_end_ns,94251
quirpon_rts_1ghz,bench_parked_start_ns,74251.4
quirpon_rts_1ghz,bench_workload_end_ns,154672
quirpon_rts_1ghz,bench_workload_start_ns,124671
quirpon_rts_1ghz,cell_area_um2,7945.66
quirpon_rts_1ghz,core_area_um2,29687.6
quirpon_rts_1ghz,die_area_um2,31201.1
quirpon_rts_1ghz,excepted_endpoints,574
quirpon_rts_1ghz,exceptions,15
quirpon_rts_1ghz,hold_slack_ns,0.012019
quirpon_rts_1ghz,max_delays_ns,1
quirpon_rts_1ghz,period_ns,1
quirpon_rts_1ghz,power_mw,73.2438
quirpon_rts_1ghz,setup_slack_ns,0.043195
quirpon_rts_1ghz,synth_cells,40598
quirpon_rts_1ghz,timed_endpoints,56701
quirpon_rts_1ghz,wire_length_um,473469
quirpon_rts_compact,bench_events_per_cycle,1.019
quirpon_rts_compact,bench_events_per_cycle_2to1,1.073
quirpon_rts_compact,bench_events_per_cycle_saturation,1.11
quirpon_rts_compact,bench_idle_end_ns,25643.8
quirpon_rts_compact,bench_idle_start_ns,3403.8
quirpon_rts_compact,bench_link_accesses_per_cycle,1.337
quirpon_rts_compact,bench_link_accesses_per_cycle_2to1,1.593
quirpon_rts_compact,bench_link_accesses_per_cycle_saturation,1.662
quirpon_rts_compact,bench_parked_end_ns,104750
quirpon_rts_compact,bench_parked_start_ns,82511.4
quirpon_rts_compact,bench_workload_end_ns,171982
quirpon_rts_compact,bench_workload_start_ns,138621
quirpon_rts_compact,cell_area_um2,8008.49
quirpon_rts_compact,core_area_um2,28230.2
quirpon_rts_compact,die_area_um2,29293.4
quirpon_rts_compact,excepted_endpoints,578
quirpon_rts_compact,exceptions,15
quirpon_rts_compact,hold_slack_ns,0.013456
quirpon_rts_compact,max_delays_ns,1.1
quirpon_rts_compact,period_ns,1.111
quirpon_rts_compact,power_mw,67.496
quirpon_rts_compact,setup_slack_ns,0.053697
quirpon_rts_compact,synth_cells,40584
quirpon_rts_compact,timed_endpoints,57253
quirpon_rts_compact,wire_length_um,457927
quirpon_rts_lp,bench_events_per_cycle,1.019
quirpon_rts_lp,bench_events_per_cycle_2to1,1.073
quirpon_rts_lp,bench_events_per_cycle_saturation,1.11
quirpon_rts_lp,bench_idle_end_ns,25643.8
quirpon_rts_lp,bench_idle_start_ns,3403.8
quirpon_rts_lp,bench_link_accesses_per_cycle,1.337
quirpon_rts_lp,bench_link_accesses_per_cycle_2to1,1.593
quirpon_rts_lp,bench_link_accesses_per_cycle_saturation,1.662
quirpon_rts_lp,bench_parked_end_ns,104750
quirpon_rts_lp,bench_parked_start_ns,82511.4
quirpon_rts_lp,bench_workload_end_ns,171982
quirpon_rts_lp,bench_workload_start_ns,138621
quirpon_rts_lp,cell_area_um2,7842.29
quirpon_rts_lp,core_area_um2,29687.6
quirpon_rts_lp,die_area_um2,31201.1
quirpon_rts_lp,excepted_endpoints,576
quirpon_rts_lp,exceptions,15
quirpon_rts_lp,hold_slack_ns,0.012467
quirpon_rts_lp,max_delays_ns,1.1
quirpon_rts_lp,period_ns,1.111
quirpon_rts_lp,power_mw,65.2547
quirpon_rts_lp,setup_slack_ns,0.052938
quirpon_rts_lp,synth_cells,39760
quirpon_rts_lp,timed_endpoints,56960
quirpon_rts_lp,wire_length_um,460239
