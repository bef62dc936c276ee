name,figure,value
shimmy_ilv,bench_cycles,2635
shimmy_ilv,bench_loads_per_cycle,3.85
shimmy_ilv,bench_request_latency_cycles,5
shimmy_ilv,bench_return_latency_cycles,4
shimmy_ilv,bench_window_end_ns,1867
shimmy_ilv,bench_window_start_ns,411
shimmy_ilv,cell_area_um2,7103.65
shimmy_ilv,core_area_um2,18801.2
shimmy_ilv,die_area_um2,20079.4
shimmy_ilv,excepted_endpoints,1656
shimmy_ilv,exceptions,17
shimmy_ilv,hold_slack_ns,0.007968
shimmy_ilv,max_delays_ns,10.909
shimmy_ilv,multicycles,3
shimmy_ilv,period_ns,0.909
shimmy_ilv,power_mw,45.7124
shimmy_ilv,setup_slack_ns,0.03058
shimmy_ilv,synth_cells,41512
shimmy_ilv,timed_endpoints,59886
shimmy_ilv,wire_length_um,424865
shimmy_ilv_1200,bench_cycles,2756
shimmy_ilv_1200,bench_loads_per_cycle,3.85
shimmy_ilv_1200,bench_request_latency_cycles,5
shimmy_ilv_1200,bench_return_latency_cycles,4
shimmy_ilv_1200,bench_window_end_ns,1723
shimmy_ilv_1200,bench_window_start_ns,388
shimmy_ilv_1200,cell_area_um2,7265.49
shimmy_ilv_1200,core_area_um2,18801.2
shimmy_ilv_1200,die_area_um2,20079.4
shimmy_ilv_1200,excepted_endpoints,1656
shimmy_ilv_1200,exceptions,17
shimmy_ilv_1200,hold_slack_ns,0.007537
shimmy_ilv_1200,max_delays_ns,10.833
shimmy_ilv_1200,multicycles,3
shimmy_ilv_1200,period_ns,0.833
shimmy_ilv_1200,power_mw,49.1115
shimmy_ilv_1200,setup_slack_ns,0.027914
shimmy_ilv_1200,synth_cells,41914
shimmy_ilv_1200,timed_endpoints,60108
shimmy_ilv_1200,wire_length_um,425482
shimmy_ilv_1200_eco2,bench_cycles,2756
shimmy_ilv_1200_eco2,bench_loads_per_cycle,3.85
shimmy_ilv_1200_eco2,bench_request_latency_cycles,5
shimmy_ilv_1200_eco2,bench_return_latency_cycles,4
shimmy_ilv_1200_eco2,bench_window_end_ns,1723
shimmy_ilv_1200_eco2,bench_window_start_ns,388
shimmy_ilv_1200_eco2,cell_area_um2,7265.49
shimmy_ilv_1200_eco2,core_area_um2,18801.2
shimmy_ilv_1200_eco2,die_area_um2,20079.4
shimmy_ilv_1200_eco2,eco_nets_rerouted,111
shimmy_ilv_1200_eco2,excepted_endpoints,1658
shimmy_ilv_1200_eco2,exceptions,17
shimmy_ilv_1200_eco2,hold_slack_ns,0.00753
shimmy_ilv_1200_eco2,max_delays_ns,10.833
shimmy_ilv_1200_eco2,multicycles,3
shimmy_ilv_1200_eco2,period_ns,0.833
shimmy_ilv_1200_eco2,power_mw,49.1326
shimmy_ilv_1200_eco2,setup_slack_ns,0.027892
shimmy_ilv_1200_eco2,synth_cells,42430
shimmy_ilv_1200_eco2,timed_endpoints,60126
shimmy_ilv_1200_eco2,wire_length_um,427171
shimmy_ilv_1200_lp,bench_cycles,2756
shimmy_ilv_1200_lp,bench_loads_per_cycle,3.85
shimmy_ilv_1200_lp,bench_request_latency_cycles,5
shimmy_ilv_1200_lp,bench_return_latency_cycles,4
shimmy_ilv_1200_lp,bench_window_end_ns,1723
shimmy_ilv_1200_lp,bench_window_start_ns,388
shimmy_ilv_1200_lp,cell_area_um2,7437.99
shimmy_ilv_1200_lp,core_area_um2,18801.2
shimmy_ilv_1200_lp,die_area_um2,20079.4
shimmy_ilv_1200_lp,excepted_endpoints,1658
shimmy_ilv_1200_lp,exceptions,17
shimmy_ilv_1200_lp,hold_slack_ns,0.007487
shimmy_ilv_1200_lp,max_delays_ns,10.833
shimmy_ilv_1200_lp,multicycles,3
shimmy_ilv_1200_lp,period_ns,0.833
shimmy_ilv_1200_lp,power_mw,40.31
shimmy_ilv_1200_lp,setup_slack_ns,0.010638
shimmy_ilv_1200_lp,synth_cells,40923
shimmy_ilv_1200_lp,timed_endpoints,59099
shimmy_ilv_1200_lp,wire_length_um,422097
shimmy_ilv_1200_lp2,bench_cycles,2756
shimmy_ilv_1200_lp2,bench_loads_per_cycle,3.85
shimmy_ilv_1200_lp2,bench_request_latency_cycles,5
shimmy_ilv_1200_lp2,bench_return_latency_cycles,4
shimmy_ilv_1200_lp2,bench_window_end_ns,1723
shimmy_ilv_1200_lp2,bench_window_start_ns,388
shimmy_ilv_1200_lp2,cell_area_um2,7163.24
shimmy_ilv_1200_lp2,core_area_um2,18801.2
shimmy_ilv_1200_lp2,die_area_um2,20079.4
shimmy_ilv_1200_lp2,excepted_endpoints,1658
shimmy_ilv_1200_lp2,exceptions,17
shimmy_ilv_1200_lp2,hold_slack_ns,0.008758
shimmy_ilv_1200_lp2,max_delays_ns,10.833
shimmy_ilv_1200_lp2,multicycles,3
shimmy_ilv_1200_lp2,period_ns,0.833
shimmy_ilv_1200_lp2,power_mw,38.9102
shimmy_ilv_1200_lp2,setup_slack_ns,0.029702
shimmy_ilv_1200_lp2,synth_cells,40923
shimmy_ilv_1200_lp2,timed_endpoints,59363
shimmy_ilv_1200_lp2,wire_length_um,424380
shimmy_ilv_1200_lp2_eco3,bench_cycles,2756
shimmy_ilv_1200_lp2_eco3,bench_loads_per_cycle,3.85
shimmy_ilv_1200_lp2_eco3,bench_request_latency_cycles,5
shimmy_ilv_1200_lp2_eco3,bench_return_latency_cycles,4
shimmy_ilv_1200_lp2_eco3,bench_window_end_ns,1723
shimmy_ilv_1200_lp2_eco3,bench_window_start_ns,388
shimmy_ilv_1200_lp2_eco3,cell_area_um2,7168.99
shimmy_ilv_1200_lp2_eco3,core_area_um2,18801.2
shimmy_ilv_1200_lp2_eco3,die_area_um2,20079.4
shimmy_ilv_1200_lp2_eco3,eco_nets_rerouted,105
shimmy_ilv_1200_lp2_eco3,excepted_endpoints,1682
shimmy_ilv_1200_lp2_eco3,exceptions,18
shimmy_ilv_1200_lp2_eco3,hold_slack_ns,0.008758
shimmy_ilv_1200_lp2_eco3,max_delays_ns,10.833
shimmy_ilv_1200_lp2_eco3,multicycles,3
shimmy_ilv_1200_lp2_eco3,period_ns,0.833
shimmy_ilv_1200_lp2_eco3,power_mw,38.9119
shimmy_ilv_1200_lp2_eco3,setup_slack_ns,0.0297
shimmy_ilv_1200_lp2_eco3,synth_cells,40809
shimmy_ilv_1200_lp2_eco3,timed_endpoints,59411
shimmy_ilv_1200_lp2_eco3,wire_length_um,424604
shimmy_ilv_eco1,bench_cycles,2723
shimmy_ilv_eco1,bench_loads_per_cycle,3.85
shimmy_ilv_eco1,bench_request_latency_cycles,5
shimmy_ilv_eco1,bench_return_latency_cycles,4
shimmy_ilv_eco1,bench_window_end_ns,1867
shimmy_ilv_eco1,bench_window_start_ns,411
shimmy_ilv_eco1,cell_area_um2,7128.72
shimmy_ilv_eco1,core_area_um2,18801.2
shimmy_ilv_eco1,die_area_um2,20079.4
shimmy_ilv_eco1,eco_nets_rerouted,498
shimmy_ilv_eco1,excepted_endpoints,1656
shimmy_ilv_eco1,exceptions,17
shimmy_ilv_eco1,hold_slack_ns,0.007982
shimmy_ilv_eco1,max_delays_ns,10.909
shimmy_ilv_eco1,multicycles,3
shimmy_ilv_eco1,period_ns,0.909
shimmy_ilv_eco1,power_mw,44.9519
shimmy_ilv_eco1,setup_slack_ns,0.03098
shimmy_ilv_eco1,synth_cells,41490
shimmy_ilv_eco1,timed_endpoints,60108
shimmy_ilv_eco1,wire_length_um,428748
