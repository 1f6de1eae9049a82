name,figure,value
quirpon_rts,bench_events_per_cycle,1.027
quirpon_rts,bench_events_per_cycle_2to1,1.078
quirpon_rts,bench_events_per_cycle_saturation,1.11
quirpon_rts,bench_idle_end_ns,25643.8
quirpon_rts,bench_idle_start_ns,3403.8
quirpon_rts,bench_link_accesses_per_cycle,1.345
quirpon_rts,bench_link_accesses_per_cycle_2to1,1.602
quirpon_rts,bench_link_accesses_per_cycle_saturation,1.727
quirpon_rts,bench_workload_end_ns,171982
quirpon_rts,bench_workload_start_ns,138621
quirpon_rts,cell_area_um2,7136.01
quirpon_rts,core_area_um2,29687.6
quirpon_rts,die_area_um2,31201.1
quirpon_rts,excepted_endpoints,578
quirpon_rts,exceptions,15
quirpon_rts,hold_slack_ns,0.013359
quirpon_rts,max_delays_ns,1.1
quirpon_rts,period_ns,1.111
quirpon_rts,power_mw,66.9086
quirpon_rts,setup_slack_ns,0.048745
quirpon_rts,synth_cells,35710
quirpon_rts,timed_endpoints,54011
quirpon_rts,wire_length_um,450732
quirpon_rts-eco,bench_events_per_cycle,1.027
quirpon_rts-eco,bench_events_per_cycle_2to1,1.078
quirpon_rts-eco,bench_events_per_cycle_saturation,1.11
quirpon_rts-eco,bench_idle_end_ns,25643.8
quirpon_rts-eco,bench_idle_start_ns,3403.8
quirpon_rts-eco,bench_link_accesses_per_cycle,1.345
quirpon_rts-eco,bench_link_accesses_per_cycle_2to1,1.602
quirpon_rts-eco,bench_link_accesses_per_cycle_saturation,1.727
quirpon_rts-eco,bench_workload_end_ns,171982
quirpon_rts-eco,bench_workload_start_ns,138621
quirpon_rts-eco,cell_area_um2,7166.29
quirpon_rts-eco,core_area_um2,29687.6
quirpon_rts-eco,die_area_um2,31201.1
quirpon_rts-eco,eco_cells_changed,293
quirpon_rts-eco,excepted_endpoints,578
quirpon_rts-eco,exceptions,15
quirpon_rts-eco,hold_slack_ns,0.013359
quirpon_rts-eco,max_delays_ns,1.1
quirpon_rts-eco,period_ns,1.111
quirpon_rts-eco,power_mw,66.9749
quirpon_rts-eco,setup_slack_ns,0.029112
quirpon_rts-eco,synth_cells,36056
quirpon_rts-eco,timed_endpoints,54031
quirpon_rts-eco,wire_length_um,460391
