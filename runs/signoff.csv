name,figure,value
quirpon_rts,bench_events_per_cycle,1.131
quirpon_rts,bench_idle_end_ns,25643.8
quirpon_rts,bench_idle_start_ns,3403.8
quirpon_rts,bench_workload_end_ns,91761.1
quirpon_rts,bench_workload_start_ns,25041.4
quirpon_rts,cell_area_um2,7494.38
quirpon_rts,core_area_um2,29687.6
quirpon_rts,die_area_um2,31201.1
quirpon_rts,excepted_endpoints,578
quirpon_rts,exceptions,15
quirpon_rts,hold_slack_ns,0.011985
quirpon_rts,max_delays_ns,1.1
quirpon_rts,period_ns,1.111
quirpon_rts,power_mw,66.6526
quirpon_rts,setup_slack_ns,0.040424
quirpon_rts,synth_cells,35710
quirpon_rts,timed_endpoints,54011
quirpon_rts,wire_length_um,454301
