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
wakefield_dq,bench_slice_entries,256
wakefield_dq,bench_store_entries,32
wakefield_dq,bench_window_end_ns,8080
wakefield_dq,bench_window_start_ns,580
wakefield_dq,cell_area_um2,9720.59
wakefield_dq,core_area_um2,25644
wakefield_dq,die_area_um2,26355
wakefield_dq,excepted_endpoints,336
wakefield_dq,exceptions,10
wakefield_dq,hold_slack_ns,8.9e-05
wakefield_dq,max_delays_ns,13.75
wakefield_dq,period_ns,1.25
wakefield_dq,power_mw,82.306
wakefield_dq,setup_slack_ns,0.278559
wakefield_dq,synth_cells,55456
wakefield_dq,timed_endpoints,46468
wakefield_dq,wire_length_um,621709
wakefield_dq_1g,bench_back_to_back_dependent_drains,6
wakefield_dq_1g,bench_back_to_back_destinations,1
wakefield_dq_1g,bench_back_to_back_sources,3
wakefield_dq_1g,bench_capture_per_cycle,2
wakefield_dq_1g,bench_cycles,7062
wakefield_dq_1g,bench_decision_latency_cycles,1
wakefield_dq_1g,bench_fill_to_replay_cycles,6
wakefield_dq_1g,bench_pair_dependent_drains,7
wakefield_dq_1g,bench_reinsert_per_cycle,2
wakefield_dq_1g,bench_slice_entries,256
wakefield_dq_1g,bench_store_entries,32
wakefield_dq_1g,bench_window_end_ns,8080
wakefield_dq_1g,bench_window_start_ns,580
wakefield_dq_1g,cell_area_um2,9720.59
wakefield_dq_1g,core_area_um2,25644
wakefield_dq_1g,die_area_um2,26355
wakefield_dq_1g,excepted_endpoints,336
wakefield_dq_1g,exceptions,10
wakefield_dq_1g,hold_slack_ns,8.9e-05
wakefield_dq_1g,max_delays_ns,13.5
wakefield_dq_1g,period_ns,1
wakefield_dq_1g,power_mw,102.257
wakefield_dq_1g,setup_slack_ns,0.028559
wakefield_dq_1g,synth_cells,55456
wakefield_dq_1g,timed_endpoints,46468
wakefield_dq_1g,wire_length_um,621709
wakefield_dq_deep,bench_back_to_back_dependent_drains,6
wakefield_dq_deep,bench_back_to_back_destinations,1
wakefield_dq_deep,bench_back_to_back_sources,3
wakefield_dq_deep,bench_capture_per_cycle,2
wakefield_dq_deep,bench_cycles,7062
wakefield_dq_deep,bench_decision_latency_cycles,1
wakefield_dq_deep,bench_fill_to_replay_cycles,6
wakefield_dq_deep,bench_pair_dependent_drains,7
wakefield_dq_deep,bench_reinsert_per_cycle,2
wakefield_dq_deep,bench_slice_entries,512
wakefield_dq_deep,bench_store_entries,64
wakefield_dq_deep,bench_window_end_ns,8080
wakefield_dq_deep,bench_window_start_ns,580
wakefield_dq_deep,cell_area_um2,15935.5
wakefield_dq_deep,core_area_um2,44083.4
wakefield_dq_deep,die_area_um2,45013.7
wakefield_dq_deep,excepted_endpoints,336
wakefield_dq_deep,exceptions,10
wakefield_dq_deep,hold_slack_ns,0.009342
wakefield_dq_deep,max_delays_ns,13.75
wakefield_dq_deep,period_ns,1.25
wakefield_dq_deep,power_mw,136.246
wakefield_dq_deep,setup_slack_ns,0.109651
wakefield_dq_deep,synth_cells,95927
wakefield_dq_deep,timed_endpoints,71744
wakefield_dq_deep,wire_length_um,996632
