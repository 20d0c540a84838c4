name,figure,value
rto_engine,bench_ack_clear_cycles,6
rto_engine,bench_ack_rate_permille,1000
rto_engine,bench_bist_cycles,2966
rto_engine,bench_expiry_cycles,5
rto_engine,bench_send_rate_permille,1000
rto_engine,cell_area_um2,2687.9
rto_engine,core_area_um2,110498
rto_engine,die_area_um2,111068
rto_engine,excepted_endpoints,1268
rto_engine,exceptions,13
rto_engine,hold_slack_ns,0.014321
rto_engine,max_delays_ns,1
rto_engine,period_ns,1
rto_engine,power_mw,175.598
rto_engine,setup_slack_ns,0.011137
rto_engine,synth_cells,10007
rto_engine,timed_endpoints,23613
rto_engine,wire_length_um,431547
rto_engine-eco,bench_ack_burst_latency_max,11
rto_engine-eco,bench_ack_clear_cycles,6
rto_engine-eco,bench_ack_rate_permille,1000
rto_engine-eco,bench_bist_cycles,2966
rto_engine-eco,bench_expiry_cycles,5
rto_engine-eco,bench_held_runs_1,37
rto_engine-eco,bench_held_runs_2,32
rto_engine-eco,bench_held_runs_30_400,4
rto_engine-eco,bench_held_runs_3_29,27
rto_engine-eco,bench_send_rate_permille,1000
rto_engine-eco,cell_area_um2,2874.34
rto_engine-eco,core_area_um2,110498
rto_engine-eco,die_area_um2,111068
rto_engine-eco,excepted_endpoints,1276
rto_engine-eco,exceptions,13
rto_engine-eco,hold_slack_ns,0.00504
rto_engine-eco,max_delays_ns,1
rto_engine-eco,period_ns,1
rto_engine-eco,power_mw,176.057
rto_engine-eco,setup_slack_ns,0.008664
rto_engine-eco,synth_cells,10258
rto_engine-eco,timed_endpoints,24366
rto_engine-eco,wire_length_um,453510
rto_engine-eco2,bench_ack_burst_latency_max,11
rto_engine-eco2,bench_ack_clear_cycles,6
rto_engine-eco2,bench_ack_rate_permille,1000
rto_engine-eco2,bench_bist_cycles,2966
rto_engine-eco2,bench_expiry_cycles,5
rto_engine-eco2,bench_held_runs_1,37
rto_engine-eco2,bench_held_runs_2,32
rto_engine-eco2,bench_held_runs_30_400,4
rto_engine-eco2,bench_held_runs_3_29,27
rto_engine-eco2,bench_send_rate_permille,1000
rto_engine-eco2,cell_area_um2,2751.99
rto_engine-eco2,core_area_um2,110498
rto_engine-eco2,die_area_um2,111068
rto_engine-eco2,excepted_endpoints,1264
rto_engine-eco2,exceptions,13
rto_engine-eco2,hold_slack_ns,0.01372
rto_engine-eco2,max_delays_ns,1
rto_engine-eco2,period_ns,1
rto_engine-eco2,power_mw,175.863
rto_engine-eco2,setup_slack_ns,0.025828
rto_engine-eco2,synth_cells,10342
rto_engine-eco2,timed_endpoints,24536
rto_engine-eco2,wire_length_um,436937
rto_engine-r13,bench_ack_burst_latency_max,11
rto_engine-r13,bench_ack_clear_cycles,6
rto_engine-r13,bench_ack_rate_permille,1000
rto_engine-r13,bench_bist_cycles,2966
rto_engine-r13,bench_expiry_cycles,5
rto_engine-r13,bench_held_runs_1,37
rto_engine-r13,bench_held_runs_2,32
rto_engine-r13,bench_held_runs_30_400,4
rto_engine-r13,bench_held_runs_3_29,27
rto_engine-r13,bench_send_rate_permille,1000
rto_engine-r13,cell_area_um2,2697.65
rto_engine-r13,core_area_um2,110498
rto_engine-r13,die_area_um2,111068
rto_engine-r13,excepted_endpoints,1268
rto_engine-r13,exceptions,13
rto_engine-r13,hold_slack_ns,0.01222
rto_engine-r13,max_delays_ns,1
rto_engine-r13,period_ns,1
rto_engine-r13,power_mw,136.548
rto_engine-r13,setup_slack_ns,0.029716
rto_engine-r13,synth_cells,10418
rto_engine-r13,timed_endpoints,24560
rto_engine-r13,wire_length_um,427019
rto_engine-r14,bench_ack_burst_latency_max,11
rto_engine-r14,bench_ack_clear_cycles,6
rto_engine-r14,bench_ack_rate_permille,1000
rto_engine-r14,bench_bist_cycles,2966
rto_engine-r14,bench_expiry_cycles,5
rto_engine-r14,bench_held_runs_1,32
rto_engine-r14,bench_held_runs_2,43
rto_engine-r14,bench_held_runs_30_400,3
rto_engine-r14,bench_held_runs_3_29,36
rto_engine-r14,bench_send_rate_permille,1000
rto_engine-r14,cell_area_um2,2898.42
rto_engine-r14,core_area_um2,110498
rto_engine-r14,die_area_um2,111068
rto_engine-r14,excepted_endpoints,1268
rto_engine-r14,exceptions,13
rto_engine-r14,hold_slack_ns,0.005193
rto_engine-r14,max_delays_ns,0.833
rto_engine-r14,period_ns,0.833
rto_engine-r14,power_mw,164.894
rto_engine-r14,setup_slack_ns,0.002719
rto_engine-r14,synth_cells,10641
rto_engine-r14,timed_endpoints,24584
rto_engine-r14,wire_length_um,445378
rto_slice,bench_ack_clear_cycles,6
rto_slice,bench_ack_rate_permille,1000
rto_slice,bench_bist_cycles,2966
rto_slice,bench_expiry_cycles,5
rto_slice,bench_send_rate_permille,1000
rto_slice,cell_area_um2,4021.67
rto_slice,core_area_um2,10351.5
rto_slice,die_area_um2,10729.1
rto_slice,excepted_endpoints,0
rto_slice,exceptions,7
rto_slice,hold_slack_ns,0.007067
rto_slice,period_ns,1
rto_slice,power_mw,21.4574
rto_slice,setup_slack_ns,0.051976
rto_slice,synth_cells,23241
rto_slice,timed_endpoints,38987
rto_slice,wire_length_um,182621
rto_slice-eco,bench_ack_burst_latency_max,11
rto_slice-eco,bench_ack_clear_cycles,6
rto_slice-eco,bench_ack_rate_permille,1000
rto_slice-eco,bench_bist_cycles,2966
rto_slice-eco,bench_expiry_cycles,5
rto_slice-eco,bench_held_runs_1,37
rto_slice-eco,bench_held_runs_2,32
rto_slice-eco,bench_held_runs_30_400,4
rto_slice-eco,bench_held_runs_3_29,27
rto_slice-eco,bench_send_rate_permille,1000
rto_slice-eco,cell_area_um2,4030.25
rto_slice-eco,core_area_um2,10351.5
rto_slice-eco,die_area_um2,10729.1
rto_slice-eco,excepted_endpoints,0
rto_slice-eco,exceptions,7
rto_slice-eco,hold_slack_ns,0.007636
rto_slice-eco,period_ns,1
rto_slice-eco,power_mw,21.4609
rto_slice-eco,setup_slack_ns,0.051976
rto_slice-eco,synth_cells,23241
rto_slice-eco,timed_endpoints,38987
rto_slice-eco,wire_length_um,182666
rto_slice-r13,bench_ack_burst_latency_max,11
rto_slice-r13,bench_ack_clear_cycles,6
rto_slice-r13,bench_ack_rate_permille,1000
rto_slice-r13,bench_bist_cycles,2966
rto_slice-r13,bench_expiry_cycles,5
rto_slice-r13,bench_held_runs_1,37
rto_slice-r13,bench_held_runs_2,32
rto_slice-r13,bench_held_runs_30_400,4
rto_slice-r13,bench_held_runs_3_29,27
rto_slice-r13,bench_send_rate_permille,1000
rto_slice-r13,cell_area_um2,3924.99
rto_slice-r13,core_area_um2,10351.5
rto_slice-r13,die_area_um2,10729.1
rto_slice-r13,excepted_endpoints,0
rto_slice-r13,exceptions,7
rto_slice-r13,hold_slack_ns,0.009634
rto_slice-r13,period_ns,1
rto_slice-r13,power_mw,16.5338
rto_slice-r13,setup_slack_ns,0.065431
rto_slice-r13,synth_cells,21346
rto_slice-r13,timed_endpoints,39756
rto_slice-r13,wire_length_um,181127
rto_slice-r14,bench_ack_burst_latency_max,11
rto_slice-r14,bench_ack_clear_cycles,6
rto_slice-r14,bench_ack_rate_permille,1000
rto_slice-r14,bench_bist_cycles,2966
rto_slice-r14,bench_expiry_cycles,5
rto_slice-r14,bench_held_runs_1,32
rto_slice-r14,bench_held_runs_2,43
rto_slice-r14,bench_held_runs_30_400,3
rto_slice-r14,bench_held_runs_3_29,36
rto_slice-r14,bench_send_rate_permille,1000
rto_slice-r14,cell_area_um2,4022.99
rto_slice-r14,core_area_um2,10351.5
rto_slice-r14,die_area_um2,10729.1
rto_slice-r14,excepted_endpoints,0
rto_slice-r14,exceptions,7
rto_slice-r14,hold_slack_ns,0.013633
rto_slice-r14,period_ns,0.833
rto_slice-r14,power_mw,19.882
rto_slice-r14,setup_slack_ns,0.037111
rto_slice-r14,synth_cells,21527
rto_slice-r14,timed_endpoints,39756
rto_slice-r14,wire_length_um,186805
