name,figure,value
quirpon_rts,bench_events_per_cycle,1.027
quirpon_rts,bench_events_per_cycle_2to1,1.078
quirpon_rts,bench_events_per_cycle_saturation,1.11
quirpon_rts,bench_idle_end_ns,25643.8
quirpon_rts,bench_idle_start_ns,3403.8
quirpon_rts,bench_link_accesses_per_cycle,1.345
quirpon_rts,bench_link_accesses_per_cycle_2to1,1.602
quirpon_rts,bench_link_accesses_per_cycle_saturation,1.727
quirpon_rts,bench_parked_end_ns,86520.3
quirpon_rts,bench_parked_start_ns,64280.3
quirpon_rts,bench_workload_end_ns,171982
quirpon_rts,bench_workload_start_ns,138621
quirpon_rts,cell_area_um2,7219.26
quirpon_rts,core_area_um2,29687.6
quirpon_rts,die_area_um2,31201.1
quirpon_rts,excepted_endpoints,578
quirpon_rts,exceptions,15
quirpon_rts,hold_slack_ns,0.010813
quirpon_rts,max_delays_ns,1.1
quirpon_rts,period_ns,1.111
quirpon_rts,power_mw,66.9204
quirpon_rts,setup_slack_ns,0.055112
quirpon_rts,synth_cells,35710
quirpon_rts,timed_endpoints,54011
quirpon_rts,wire_length_um,449656
quirpon_rts-eco,bench_events_per_cycle,1.027
quirpon_rts-eco,bench_events_per_cycle_2to1,1.078
quirpon_rts-eco,bench_events_per_cycle_saturation,1.11
quirpon_rts-eco,bench_idle_end_ns,25643.8
quirpon_rts-eco,bench_idle_start_ns,3403.8
quirpon_rts-eco,bench_link_accesses_per_cycle,1.345
quirpon_rts-eco,bench_link_accesses_per_cycle_2to1,1.602
quirpon_rts-eco,bench_link_accesses_per_cycle_saturation,1.727
quirpon_rts-eco,bench_parked_end_ns,86520.3
quirpon_rts-eco,bench_parked_start_ns,64280.3
quirpon_rts-eco,bench_workload_end_ns,171982
quirpon_rts-eco,bench_workload_start_ns,138621
quirpon_rts-eco,cell_area_um2,7250.47
quirpon_rts-eco,core_area_um2,29687.6
quirpon_rts-eco,die_area_um2,31201.1
quirpon_rts-eco,eco_cells_changed,309
quirpon_rts-eco,excepted_endpoints,578
quirpon_rts-eco,exceptions,15
quirpon_rts-eco,hold_slack_ns,0.010813
quirpon_rts-eco,max_delays_ns,1.1
quirpon_rts-eco,period_ns,1.111
quirpon_rts-eco,power_mw,66.9805
quirpon_rts-eco,setup_slack_ns,0.023117
quirpon_rts-eco,synth_cells,36056
quirpon_rts-eco,timed_endpoints,54031
quirpon_rts-eco,wire_length_um,458081
quirpon_rts-eco2,bench_events_per_cycle,1.027
quirpon_rts-eco2,bench_events_per_cycle_2to1,1.078
quirpon_rts-eco2,bench_events_per_cycle_saturation,1.114
quirpon_rts-eco2,bench_idle_end_ns,25643.8
quirpon_rts-eco2,bench_idle_start_ns,3403.8
quirpon_rts-eco2,bench_link_accesses_per_cycle,1.345
quirpon_rts-eco2,bench_link_accesses_per_cycle_2to1,1.602
quirpon_rts-eco2,bench_link_accesses_per_cycle_saturation,1.719
quirpon_rts-eco2,bench_parked_end_ns,104714
quirpon_rts-eco2,bench_parked_start_ns,82473.7
quirpon_rts-eco2,bench_workload_end_ns,171982
quirpon_rts-eco2,bench_workload_start_ns,138621
quirpon_rts-eco2,cell_area_um2,7358.32
quirpon_rts-eco2,core_area_um2,29687.6
quirpon_rts-eco2,die_area_um2,31201.1
quirpon_rts-eco2,eco2_cells_changed,952
quirpon_rts-eco2,eco2_cells_moved,0
quirpon_rts-eco2,excepted_endpoints,578
quirpon_rts-eco2,exceptions,15
quirpon_rts-eco2,hold_slack_ns,0.010811
quirpon_rts-eco2,max_delays_ns,1.1
quirpon_rts-eco2,period_ns,1.111
quirpon_rts-eco2,power_mw,67.1998
quirpon_rts-eco2,setup_slack_ns,0.025008
quirpon_rts-eco2,synth_cells,36504
quirpon_rts-eco2,timed_endpoints,54451
quirpon_rts-eco2,wire_length_um,478308
quirpon_rts-metal,bench_events_per_cycle,1.027
quirpon_rts-metal,bench_events_per_cycle_2to1,1.078
quirpon_rts-metal,bench_events_per_cycle_saturation,1.11
quirpon_rts-metal,bench_idle_end_ns,25643.8
quirpon_rts-metal,bench_idle_start_ns,3403.8
quirpon_rts-metal,bench_link_accesses_per_cycle,1.345
quirpon_rts-metal,bench_link_accesses_per_cycle_2to1,1.602
quirpon_rts-metal,bench_link_accesses_per_cycle_saturation,1.727
quirpon_rts-metal,bench_parked_end_ns,104714
quirpon_rts-metal,bench_parked_start_ns,82473.7
quirpon_rts-metal,bench_workload_end_ns,171982
quirpon_rts-metal,bench_workload_start_ns,138621
quirpon_rts-metal,cell_area_um2,7250.47
quirpon_rts-metal,core_area_um2,29687.6
quirpon_rts-metal,die_area_um2,31201.1
quirpon_rts-metal,excepted_endpoints,578
quirpon_rts-metal,exceptions,15
quirpon_rts-metal,hold_slack_ns,0.01081
quirpon_rts-metal,max_delays_ns,1.1
quirpon_rts-metal,metal_cells_changed,0
quirpon_rts-metal,period_ns,1.111
quirpon_rts-metal,power_mw,66.9806
quirpon_rts-metal,setup_slack_ns,0.023117
quirpon_rts-metal,synth_cells,36005
quirpon_rts-metal,timed_endpoints,54031
quirpon_rts-metal,wire_length_um,458176
quirpon_rts_1ghz,bench_events_per_cycle,1.027
quirpon_rts_1ghz,bench_events_per_cycle_2to1,1.085
quirpon_rts_1ghz,bench_events_per_cycle_saturation,1.119
quirpon_rts_1ghz,bench_idle_end_ns,23061
quirpon_rts_1ghz,bench_idle_start_ns,3061
quirpon_rts_1ghz,bench_link_accesses_per_cycle,1.345
quirpon_rts_1ghz,bench_link_accesses_per_cycle_2to1,1.595
quirpon_rts_1ghz,bench_link_accesses_per_cycle_saturation,1.72
quirpon_rts_1ghz,bench_parked_end_ns,94212
quirpon_rts_1ghz,bench_parked_start_ns,74212
quirpon_rts_1ghz,bench_workload_end_ns,154672
quirpon_rts_1ghz,bench_workload_start_ns,124671
quirpon_rts_1ghz,cell_area_um2,7312.22
quirpon_rts_1ghz,core_area_um2,29687.6
quirpon_rts_1ghz,die_area_um2,31201.1
quirpon_rts_1ghz,excepted_endpoints,576
quirpon_rts_1ghz,exceptions,15
quirpon_rts_1ghz,hold_slack_ns,0.012799
quirpon_rts_1ghz,max_delays_ns,1
quirpon_rts_1ghz,period_ns,1
quirpon_rts_1ghz,power_mw,74.6197
quirpon_rts_1ghz,setup_slack_ns,0.051651
quirpon_rts_1ghz,synth_cells,36100
quirpon_rts_1ghz,timed_endpoints,54030
quirpon_rts_1ghz,wire_length_um,453168
quirpon_rts_compact,bench_events_per_cycle,1.027
quirpon_rts_compact,bench_events_per_cycle_2to1,1.078
quirpon_rts_compact,bench_events_per_cycle_saturation,1.11
quirpon_rts_compact,bench_idle_end_ns,25643.8
quirpon_rts_compact,bench_idle_start_ns,3403.8
quirpon_rts_compact,bench_link_accesses_per_cycle,1.345
quirpon_rts_compact,bench_link_accesses_per_cycle_2to1,1.602
quirpon_rts_compact,bench_link_accesses_per_cycle_saturation,1.727
quirpon_rts_compact,bench_parked_end_ns,104714
quirpon_rts_compact,bench_parked_start_ns,82473.7
quirpon_rts_compact,bench_workload_end_ns,171982
quirpon_rts_compact,bench_workload_start_ns,138621
quirpon_rts_compact,cell_area_um2,7278
quirpon_rts_compact,core_area_um2,28230.2
quirpon_rts_compact,die_area_um2,29293.4
quirpon_rts_compact,excepted_endpoints,574
quirpon_rts_compact,exceptions,15
quirpon_rts_compact,hold_slack_ns,0.013804
quirpon_rts_compact,max_delays_ns,1.1
quirpon_rts_compact,period_ns,1.111
quirpon_rts_compact,power_mw,67.0196
quirpon_rts_compact,setup_slack_ns,0.066734
quirpon_rts_compact,synth_cells,36005
quirpon_rts_compact,timed_endpoints,54029
quirpon_rts_compact,wire_length_um,436498
quirpon_rts_lp,bench_events_per_cycle,1.027
quirpon_rts_lp,bench_events_per_cycle_2to1,1.078
quirpon_rts_lp,bench_events_per_cycle_saturation,1.11
quirpon_rts_lp,bench_idle_end_ns,25643.8
quirpon_rts_lp,bench_idle_start_ns,3403.8
quirpon_rts_lp,bench_link_accesses_per_cycle,1.345
quirpon_rts_lp,bench_link_accesses_per_cycle_2to1,1.602
quirpon_rts_lp,bench_link_accesses_per_cycle_saturation,1.727
quirpon_rts_lp,bench_parked_end_ns,104714
quirpon_rts_lp,bench_parked_start_ns,82473.7
quirpon_rts_lp,bench_workload_end_ns,171982
quirpon_rts_lp,bench_workload_start_ns,138621
quirpon_rts_lp,cell_area_um2,7214.9
quirpon_rts_lp,core_area_um2,29687.6
quirpon_rts_lp,die_area_um2,31201.1
quirpon_rts_lp,excepted_endpoints,578
quirpon_rts_lp,exceptions,15
quirpon_rts_lp,hold_slack_ns,0.011822
quirpon_rts_lp,max_delays_ns,1.1
quirpon_rts_lp,period_ns,1.111
quirpon_rts_lp,power_mw,64.9854
quirpon_rts_lp,setup_slack_ns,0.073874
quirpon_rts_lp,synth_cells,35713
quirpon_rts_lp,timed_endpoints,53505
quirpon_rts_lp,wire_length_um,460773
