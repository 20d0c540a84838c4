name,figure,value
rto_engine,bench_ack_clear_cycles,6
rto_engine,bench_ack_rate_permille,1000
rto_engine,bench_bist_cycles,2966
rto_engine,bench_expiry_cycles,5
rto_engine,bench_send_rate_permille,1000
rto_engine,cell_area_um2,2458.55
rto_engine,core_area_um2,110498
rto_engine,die_area_um2,111068
rto_engine,excepted_endpoints,1268
rto_engine,exceptions,13
rto_engine,hold_slack_ns,0.013832
rto_engine,max_delays_ns,1
rto_engine,period_ns,1
rto_engine,power_mw,166.46
rto_engine,setup_slack_ns,0.017189
rto_engine,synth_cells,10021
rto_engine,timed_endpoints,23592
rto_engine,wire_length_um,417428
rto_engine-eco,bench_ack_burst_latency_max,11
rto_engine-eco,bench_ack_clear_cycles,6
rto_engine-eco,bench_ack_rate_permille,1000
rto_engine-eco,bench_bist_cycles,2966
rto_engine-eco,bench_expiry_cycles,5
rto_engine-eco,bench_held_runs_1,43
rto_engine-eco,bench_held_runs_2,35
rto_engine-eco,bench_held_runs_30_400,6
rto_engine-eco,bench_held_runs_3_29,27
rto_engine-eco,bench_send_rate_permille,1000
rto_engine-eco,cell_area_um2,2632.43
rto_engine-eco,core_area_um2,110498
rto_engine-eco,die_area_um2,111068
rto_engine-eco,excepted_endpoints,1276
rto_engine-eco,exceptions,13
rto_engine-eco,hold_slack_ns,0.009589
rto_engine-eco,max_delays_ns,1
rto_engine-eco,period_ns,1
rto_engine-eco,power_mw,166.858
rto_engine-eco,setup_slack_ns,0.014715
rto_engine-eco,synth_cells,10440
rto_engine-eco,timed_endpoints,24345
rto_engine-eco,wire_length_um,435488
rto_engine-eco2,bench_ack_burst_latency_max,11
rto_engine-eco2,bench_ack_clear_cycles,6
rto_engine-eco2,bench_ack_rate_permille,1000
rto_engine-eco2,bench_bist_cycles,2966
rto_engine-eco2,bench_expiry_cycles,5
rto_engine-eco2,bench_held_runs_1,43
rto_engine-eco2,bench_held_runs_2,35
rto_engine-eco2,bench_held_runs_30_400,6
rto_engine-eco2,bench_held_runs_3_29,27
rto_engine-eco2,bench_send_rate_permille,1000
rto_engine-eco2,cell_area_um2,2632.43
rto_engine-eco2,core_area_um2,110498
rto_engine-eco2,die_area_um2,111068
rto_engine-eco2,excepted_endpoints,1276
rto_engine-eco2,exceptions,13
rto_engine-eco2,hold_slack_ns,0.009599
rto_engine-eco2,max_delays_ns,1
rto_engine-eco2,period_ns,1
rto_engine-eco2,power_mw,166.859
rto_engine-eco2,setup_slack_ns,0.013113
rto_engine-eco2,synth_cells,10438
rto_engine-eco2,timed_endpoints,24345
rto_engine-eco2,wire_length_um,436150
rto_engine-r13,bench_ack_burst_latency_max,11
rto_engine-r13,bench_ack_clear_cycles,6
rto_engine-r13,bench_ack_rate_permille,1000
rto_engine-r13,bench_bist_cycles,2966
rto_engine-r13,bench_expiry_cycles,5
rto_engine-r13,bench_held_runs_1,43
rto_engine-r13,bench_held_runs_2,35
rto_engine-r13,bench_held_runs_30_400,6
rto_engine-r13,bench_held_runs_3_29,27
rto_engine-r13,bench_send_rate_permille,1000
rto_engine-r13,cell_area_um2,2753.71
rto_engine-r13,core_area_um2,110498
rto_engine-r13,die_area_um2,111068
rto_engine-r13,excepted_endpoints,1268
rto_engine-r13,exceptions,13
rto_engine-r13,hold_slack_ns,0.005846
rto_engine-r13,max_delays_ns,1
rto_engine-r13,period_ns,1
rto_engine-r13,power_mw,134.693
rto_engine-r13,setup_slack_ns,0.032236
rto_engine-r13,synth_cells,10335
rto_engine-r13,timed_endpoints,24547
rto_engine-r13,wire_length_um,422904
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
rto_slice,cell_area_um2,3564.56
rto_slice,core_area_um2,10351.5
rto_slice,die_area_um2,10729.1
rto_slice,excepted_endpoints,0
rto_slice,exceptions,7
rto_slice,hold_slack_ns,0.01407
rto_slice,period_ns,1
rto_slice,power_mw,20.3453
rto_slice,setup_slack_ns,0.04803
rto_slice,synth_cells,20468
rto_slice,timed_endpoints,34906
rto_slice,wire_length_um,168318
rto_slice-eco,bench_ack_burst_latency_max,11
rto_slice-eco,bench_ack_clear_cycles,6
rto_slice-eco,bench_ack_rate_permille,1000
rto_slice-eco,bench_bist_cycles,2966
rto_slice-eco,bench_expiry_cycles,5
rto_slice-eco,bench_held_runs_1,43
rto_slice-eco,bench_held_runs_2,35
rto_slice-eco,bench_held_runs_30_400,6
rto_slice-eco,bench_held_runs_3_29,27
rto_slice-eco,bench_send_rate_permille,1000
rto_slice-eco,cell_area_um2,3573.14
rto_slice-eco,core_area_um2,10351.5
rto_slice-eco,die_area_um2,10729.1
rto_slice-eco,excepted_endpoints,0
rto_slice-eco,exceptions,7
rto_slice-eco,hold_slack_ns,0.014422
rto_slice-eco,period_ns,1
rto_slice-eco,power_mw,20.3494
rto_slice-eco,setup_slack_ns,0.049143
rto_slice-eco,synth_cells,20468
rto_slice-eco,timed_endpoints,34906
rto_slice-eco,wire_length_um,168367
rto_slice-r13,bench_ack_burst_latency_max,11
rto_slice-r13,bench_ack_clear_cycles,6
rto_slice-r13,bench_ack_rate_permille,1000
rto_slice-r13,bench_bist_cycles,2966
rto_slice-r13,bench_expiry_cycles,5
rto_slice-r13,bench_held_runs_1,43
rto_slice-r13,bench_held_runs_2,35
rto_slice-r13,bench_held_runs_30_400,6
rto_slice-r13,bench_held_runs_3_29,27
rto_slice-r13,bench_send_rate_permille,1000
rto_slice-r13,cell_area_um2,3506.04
rto_slice-r13,core_area_um2,10351.5
rto_slice-r13,die_area_um2,10729.1
rto_slice-r13,excepted_endpoints,0
rto_slice-r13,exceptions,7
rto_slice-r13,hold_slack_ns,0.013087
rto_slice-r13,period_ns,1
rto_slice-r13,power_mw,16.3072
rto_slice-r13,setup_slack_ns,0.029561
rto_slice-r13,synth_cells,19076
rto_slice-r13,timed_endpoints,35543
rto_slice-r13,wire_length_um,166020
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
