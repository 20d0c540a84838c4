name,figure,value
rto_slice,bench_ack_clear_cycles,6
rto_slice,bench_ack_rate_permille,1000
rto_slice,bench_bist_cycles,2966
rto_slice,bench_expiry_cycles,5
rto_slice,bench_send_rate_permille,1000
rto_slice,cell_area_um2,3562.1
rto_slice,core_area_um2,10351.5
rto_slice,die_area_um2,10729.1
rto_slice,excepted_endpoints,0
rto_slice,exceptions,7
rto_slice,hold_slack_ns,0.013894
rto_slice,period_ns,1
rto_slice,power_mw,20.3197
rto_slice,setup_slack_ns,0.056049
rto_slice,synth_cells,20468
rto_slice,timed_endpoints,34906
rto_slice,wire_length_um,167203
