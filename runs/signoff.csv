name,figure,value
wakefield_dq,bench_back_to_back_dependent_drains,6
wakefield_dq,bench_back_to_back_destinations,1
wakefield_dq,bench_back_to_back_sources,3
wakefield_dq,bench_capture_per_cycle,2
wakefield_dq,bench_cycles,7062
wakefield_dq,bench_decision_latency_cycles,1
wakefield_dq,bench_fill_to_replay_cycles,6
wakefield_dq,bench_pair_dependent_drains,7
wakefield_dq,bench_reinsert_per_cycle,2
wakefield_dq,bench_window_end_ns,8080
wakefield_dq,bench_window_start_ns,580
wakefield_dq,cell_area_um2,10152.5
wakefield_dq,core_area_um2,26269.2
wakefield_dq,die_area_um2,26988.6
wakefield_dq,excepted_endpoints,332
wakefield_dq,exceptions,16
wakefield_dq,hold_slack_ns,0.009037
wakefield_dq,max_delays_ns,13.75
wakefield_dq,period_ns,1.25
wakefield_dq,power_mw,93.5635
wakefield_dq,setup_slack_ns,0.144246
wakefield_dq,synth_cells,63115
wakefield_dq,timed_endpoints,45458
wakefield_dq,wire_length_um,621876
