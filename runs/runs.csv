run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
slice_place_free,rto_slice,placement,0.0,0.0,,,,3498,slice_place_collars.rst
slice_place_free,rto_slice,global route estimate,-211.0,-722.4,,29,,3498,slice_place_collars.rst
slice_place_collars,rto_slice,placement,0.0,0.0,,,,3501,slice_place_collars.rst
slice_place_collars,rto_slice,global route estimate,0.0,0.0,,6,,3501,slice_place_collars.rst
engine_place_free,rto_engine,placement,-35.3,-605.3,,,,2333,engine_place_strips.rst
engine_place_free,rto_engine,global route estimate,-75.5,-1938.0,,96,,2333,engine_place_strips.rst
engine_place_fenced,rto_engine,placement,-460.4,-26594.2,,,,,engine_place_strips.rst
engine_place_strips,rto_engine,placement,-115.4,-1051.8,,,,,engine_place_strips.rst
engine_place_repaired,rto_engine,placement,0.0,0.0,,,,2346,engine_place_strips.rst
engine_place_repaired,rto_engine,global route estimate,0.0,0.0,,85,,2346,engine_place_strips.rst
synth_first,rto_slice,synthesis,2.0,,,,,2998,synthesis.rst
synth_first,rto_engine,synthesis,-3.0,,,,,1443,synthesis.rst
slice_place_final,rto_slice,placement,58.7,0.0,,,,3519,slice_place_collars.rst
slice_place_final,rto_slice,global route estimate,58.6,0.0,,6,,3519,slice_place_collars.rst
engine_place_final,rto_engine,placement,45.9,0.0,,,,2338,engine_place_strips.rst
engine_place_final,rto_engine,global route estimate,4.3,0.0,,73,,2338,engine_place_strips.rst
slice_route_flat_copy,rto_slice,detailed route,35.0,0.0,11.2,10,0,3592,slice_route.rst
engine_route_spine_open,rto_engine,global route,24.2,0.0,15.0,80,,2432,engine_route.rst
engine_route_spine_blocked,rto_engine,global route,11.6,0.0,15.2,53,,2729,engine_route.rst
engine_route_scan_out,rto_engine,detailed route,-68.3,-169.2,10.4,81,0,2944,engine_route.rst
slice_route_scenes,rto_slice,global route,47.6,0.0,12.8,10,,3607,slice_route.rst
slice_route_scenes,rto_slice,final,52.0,0.0,14.2,,0,3607,slice_route.rst
slice_route_flush,rto_slice,global route,26.6,0.0,15.0,3,,3629,slice_route.rst
slice_route_flush,rto_slice,final,51.0,0.0,11.6,,0,3629,slice_route.rst
engine_route_final,rto_engine,global route,-7.9,-26.8,-0.2,76,,2834,engine_route.rst
engine_route_final,rto_engine,final,27.1,0.0,13.7,,0,2834,engine_route.rst
slice_ir_buffers,rto_slice,global route,33.2,0.0,15.0,6,,3615,slice_ir.rst
slice_ir_buffers,rto_slice,final,50.7,0.0,14.1,,0,3615,slice_ir.rst
engine_static_inputs,rto_engine,global route,13.4,0.0,5.2,98,,3027,engine_signoff.rst
engine_static_inputs,rto_engine,final,19.2,0.0,11.3,,0,3027,engine_signoff.rst
engine_pdn_vias,rto_engine,global route,3.3,0.0,15.0,57,,3094,engine_signoff.rst
engine_pdn_vias,rto_engine,final,-18.5,-59.6,10.0,,0,3094,engine_signoff.rst
engine_setup_fix,rto_engine,global route,3.3,0.0,15.0,57,,3077,engine_setup_fix.rst
engine_setup_fix,rto_engine,final,15.3,0.0,10.0,,0,3077,engine_setup_fix.rst
slice_routability,rto_slice,global route,39.7,0.0,15.1,0,,3565,global_route_overflow.rst
slice_routability,rto_slice,final,42.4,0.0,14.2,,0,3565,global_route_overflow.rst
engine_gr_base,rto_engine,global route,-7.5,-45.2,3.8,33,,2901,global_route_overflow.rst
engine_gr_base,rto_engine,final,6.6,0.0,6.5,,0,2901,engine_clock.rst
engine_east_strip,rto_engine,global route estimate,-327.4,-36917.3,,9338,,,global_route_overflow.rst
engine_east_spine,rto_engine,global route estimate,-218.6,-10332.7,,3663,,,global_route_overflow.rst
engine_clock_taps,rto_engine,global route,-19.9,-230.6,2.3,11,,,engine_clock.rst
engine_clock_trunk,rto_engine,global route,-4.7,-25.9,15.0,33,,,engine_clock.rst
engine_clock_trunk,rto_engine,final,2.5,0.0,14.5,,0,2946,engine_clock.rst
engine_gr_m6,rto_engine,global route,18.4,0.0,15.6,2,,,global_route_overflow.rst
engine_gr_cones,rto_engine,global route,25.9,0.0,12.1,2,,,global_route_overflow.rst
engine_gr_middle,rto_engine,global route,20.7,0.0,15.0,0,,,global_route_overflow.rst
engine_gr_1195,rto_engine,global route,17.9,0.0,15.4,1,,,global_route_overflow.rst
engine_gr_mouths,rto_engine,global route,-6.6,-40.2,15.0,0,,2692,global_route_overflow.rst
engine_gr_mouths,rto_engine,final,17.4,0.0,12.4,,0,2692,global_route_overflow.rst
bist_xprop,rto_engine,synthesis,,,,,,,bist_xprop.rst
eco_slice,rto_slice,final,43.6,0.0,14.7,,0,5686,eco_1_1.rst
eco_top_2,rto_engine,ECO route,-399.2,-8162.2,10.6,,,,eco_1_1.rst
eco_top_4,rto_engine,ECO route,0.0,0.0,-12.7,,,,eco_1_1.rst
eco_top_5,rto_engine,final,-3.6,-3.6,6.0,,,,eco_1_1.rst
eco_top_9,rto_engine,final,12.8,0.0,10.4,,0,,eco_1_1.rst
eco2_top_1,rto_engine,final,-140.9,-219.3,10.4,,0,,eco_1_2.rst
eco2_top_2,rto_engine,final,-9.7,-14.6,10.5,,0,,eco_1_2.rst
eco2_top_3,rto_engine,final,12.1,0.0,10.5,,0,,eco_1_2.rst
eco2_top_4,rto_engine,final,12.3,0.0,10.4,,0,,eco_1_2.rst
eco2_top_5,rto_engine,final,12.3,0.0,10.4,,0,,eco_1_2.rst
eco2_top_6,rto_engine,ECO route,,,,,0,,eco_1_2.rst
eco2_top_7,rto_engine,final,10.8,0.0,10.4,,0,,eco_1_2.rst
eco2_top_8,rto_engine,final,12.3,0.0,10.4,,0,,eco_1_2.rst
r13_1_gates,rto_slice,final,43.8,0.0,14.4,,0,5698,power_1_3.rst
r13_1_gates,rto_engine,final,17.0,0.0,8.7,,0,,power_1_3.rst
r13_3_rtl_patch,rto_slice,sign-off,40.0,0.0,6.8,,0,,power_1_3.rst
r13_3_rtl_patch,rto_engine,sign-off,40.9,0.0,8.4,,0,,power_1_3.rst
r13_4_gates_64,rto_slice,final,45.3,0.0,12.1,,0,5644,power_1_3.rst
r13_4_gates_64,rto_engine,final,-5.9,-10.2,13.3,,0,,power_1_3.rst
r13_5_margin_25,rto_engine,final,35.9,0.0,12.6,,0,,power_1_3.rst
r13_7_ports_ungated,rto_engine,final,-8.4,-20.5,12.4,,0,,power_1_3.rst
r13_8_distributor_ungated,rto_engine,final,-70.0,-618.2,12.8,,0,,power_1_3.rst
r13_9_east_strip_ungated,rto_engine,final,17.1,0.0,11.3,,0,,power_1_3.rst
r13_9_east_strip_ungated,rto_engine,sign-off slack,-6.7,,,,,,power_1_3.rst
r13_10_credit_delay_2,rto_engine,sign-off slack,5.4,0.0,11.2,,,,power_1_3.rst
r13_11_reset_gates,rto_slice,final,22.9,0.0,13.7,,0,5620,power_1_3.rst
r13_11_credit_delay_2,rto_engine,final,-14.9,-38.1,10.9,,0,,power_1_3.rst
r13_11_credit_delay_3,rto_engine,final,-20.7,-51.6,15.3,,0,,power_1_3.rst
r13_11_credit_delay_1,rto_engine,final,11.2,0.0,15.2,,0,,power_1_3.rst
r13_11_credit_delay_1,rto_engine,sign-off slack,13.7,0.0,12.6,,,,power_1_3.rst
r13_12_spares_balance,rto_slice,final,24.4,0.0,13.3,,0,5619,power_1_3.rst
r13_12_spares_balance,rto_slice,sign-off slack,29.6,0.0,13.1,,,,power_1_3.rst
r13_12_spares_balance,rto_engine,final,16.2,0.0,9.9,,0,,power_1_3.rst
r13_12_spares_balance,rto_engine,sign-off slack,32.2,0.0,5.8,,,,power_1_3.rst
r14_slice,rto_slice,global route,18.3,0.0,14.8,1,,,r14_closure.rst
r14_slice,rto_slice,final,22.2,0.0,13.8,,0,5711,r14_closure.rst
r14_1_r13_rtl,rto_engine,global route,-149.3,-6963.2,15.1,,,,r14_closure.rst
r14_1_r13_rtl,rto_engine,final,-122.0,-4477.5,6.6,,0,88889,r14_closure.rst
r14_6_dispatch_by_source,rto_engine,global route,-79.3,-4033.8,11.2,,,,r14_closure.rst
r14_6_dispatch_by_source,rto_engine,final,-67.9,-2390.6,11.1,,0,,r14_closure.rst
r14_12_late_select,rto_engine,global route,-72.1,-3377.5,15.0,,,,r14_closure.rst
r14_12_late_select,rto_engine,final,-41.8,-1219.8,9.2,,0,,r14_closure.rst
r14_14_send_state_select,rto_engine,global route,-72.9,-4093.5,15.1,,,,r14_closure.rst
r14_14_send_state_select,rto_engine,final,-29.7,-971.1,9.9,,0,,r14_closure.rst
r14_18_remap,rto_slice,final,26.2,0.0,13.1,1,0,5708,r14_closure.rst
r14_18_remap,rto_slice,sign-off slack,31.9,0.0,12.6,,,,r14_closure.rst
r14_18_remap,rto_engine,global route,-60.2,-2835.8,14.9,0,,,r14_closure.rst
r14_18_remap,rto_engine,final,-18.5,-175.5,10.2,,0,88925,r14_closure.rst
r14_19_strip_ends,rto_engine,global route,-57.8,-2092.0,4.3,0,,,r14_closure.rst
r14_19_strip_ends,rto_engine,final,-17.7,-136.0,8.5,,0,89097,r14_closure.rst
r14_19_strip_ends,rto_engine,sign-off slack,-20.4,-206.9,9.9,,,,r14_closure.rst
r14_19_strip_ends,rto_engine,flat,-13.7,-83.0,2.1,,,,r14_closure.rst
r14_20_merge_skid,rto_engine,global route,-97.3,-6717.5,0.2,,,,r14_closure.rst
r14_20_merge_skid,rto_engine,final,-34.5,-1258.7,8.4,,,88935,r14_closure.rst
r14_21_routed_rounds,rto_engine,eco,-5.7,-20.0,8.6,,,89104,r14_closure.rst
r14_22_straighten,rto_engine,final,-49.6,-389.1,8.5,,,89102,r14_closure.rst
r14_23_feedthrough,rto_engine,final,-5.7,-12.1,8.5,,,89102,r14_closure.rst
r14_24_capture_delay_late,rto_engine,final,-2.7,-2.7,6.2,,,89103,r14_closure.rst
r14_25_capture_delay,rto_engine,final,3.6,0.0,8.5,,,89103,r14_closure.rst
r14_25_capture_delay,rto_engine,sign-off slack,-7.3,-20.9,,,,,r14_closure.rst
r14_25_capture_delay,rto_engine,flat,-0.9,-0.9,3.0,,,,r14_closure.rst
r14_26_wider,rto_engine,final,-39.0,-336.1,8.5,,,89106,r14_closure.rst
r14_27_timing_rounds,rto_engine,final,7.3,0.0,8.4,,,89096,r14_closure.rst
r14_27_timing_rounds,rto_engine,sign-off slack,5.2,0.0,8.5,,,,r14_closure.rst
r14_27_timing_rounds,rto_engine,flat,-4.8,-12.0,2.6,,,,r14_closure.rst
r14_28_feedthrough60,rto_engine,final,7.2,0.0,8.4,,,89097,r14_closure.rst
r14_28_feedthrough60,rto_engine,flat,-4.2,-6.9,2.6,,,,r14_closure.rst
r14_29_output_margin16,rto_engine,final,7.3,0.0,8.5,,,89096,r14_closure.rst
r14_29_output_margin16,rto_engine,flat,8.1,0.0,3.3,,,,r14_closure.rst
r14_30_input_hold_margin8,rto_engine,final,9.7,0.0,9.5,,,89098,r14_closure.rst
r14_30_input_hold_margin8,rto_engine,flat,2.0,0.0,9.5,,,,r14_closure.rst
r14_31_output_margin24,rto_engine,final,5.9,0.0,12.1,,,89099,r14_closure.rst
r14_31_output_margin24,rto_engine,flat,7.9,0.0,10.1,,,,r14_closure.rst
r14_32_mends,rto_slice,global route,22.6,0.0,14.8,,,6136,r14_mends.rst
r14_32_mends,rto_slice,final,32.3,0.0,13.7,,,6136,r14_mends.rst
r14_32_mends,rto_engine,global route,-85.2,-4455.9,2.4,,,88939,r14_mends.rst
r14_32_mends,rto_engine,final,-10.2,-57.0,5.8,,,88961,r14_mends.rst
r14_33_scan_budgets,rto_slice,final,8.8,0.0,6.8,,,6117,r14_mends.rst
r14_33_scan_budgets,rto_engine,global route,-137.5,-11351.8,15.0,,,89279,r14_mends.rst
r14_33_scan_budgets,rto_engine,final,-87.4,-3818.9,7.8,,,89286,r14_mends.rst
r14_33_tree_untimed,rto_engine,final,-19.7,-104.5,5.9,,,,r14_mends.rst
r14_34_balance3_capture2,rto_engine,final,-1.9,-1.9,5.7,,,88965,r14_mends.rst
r14_34_balance3_capture2,rto_engine,sign-off,-3.7,-3.7,,,,,r14_mends.rst
r14_34_balance3_capture2,rto_engine,flat,3.0,0.0,5.7,,,,r14_mends.rst
r14_35_drain_hold,rto_engine,global route,-76.5,-3886.4,10.7,,,88834,r14_mends.rst
r14_35_drain_hold,rto_engine,final,-12.0,-185.2,6.2,,,88876,r14_mends.rst
r14_36_drain_eco,rto_engine,final,-1.9,-1.9,5.7,,0,88965,r14_drain.rst
r14_36_feed_from_m2,rto_engine,final,-3.2,-3.2,5.7,,0,88965,r14_drain.rst
r14_36_feed_from_m4,rto_engine,final,5.4,0.0,5.7,,0,88965,r14_drain.rst
r14_36_feed_from_m4,rto_engine,sign-off,0.4,0.0,5.2,,,,r14_drain.rst
r14_36_feed_leaf,rto_engine,final,5.4,0.0,5.7,,0,88965,r14_drain.rst
r14_36_feed_leaf,rto_engine,sign-off,2.7,0.0,5.2,,,,r14_drain.rst
r14_36_feed_leaf,rto_engine,flat,10.4,0.0,5.7,,,,r14_drain.rst
r14_36_core_reset_bench,rto_slice,sign-off,37.1,0.0,13.6,,,,r14_core_reset_bench.rst
r14_36_core_reset_bench,rto_engine,sign-off,2.7,0.0,5.2,,,,r14_core_reset_bench.rst
mends_1_0,rto_slice,sign-off,52.0,0.0,7.1,,0,4021.7,mends_1_0_to_1_3.rst
mends_1_0,rto_engine,sign-off,11.1,0.0,14.3,,0,2687.9,mends_1_0_to_1_3.rst
mends_1_0,rto_engine,flat,1.5,0.0,14.5,,,,mends_1_0_to_1_3.rst
mends_1_1,rto_slice,sign-off,52.0,0.0,7.6,,0,4030.2,mends_1_0_to_1_3.rst
mends_1_1,rto_engine,flat,1.7,0.0,9.4,,,,mends_1_0_to_1_3.rst
mends_1_2,rto_engine,sign-off,25.8,0.0,13.7,,0,2752.0,mends_1_0_to_1_3.rst
mends_1_2,rto_engine,flat,28.7,0.0,14.4,,,,mends_1_0_to_1_3.rst
mends_1_3,rto_slice,sign-off,65.4,0.0,9.6,,0,3925.0,mends_1_0_to_1_3.rst
mends_1_3,rto_engine,sign-off,29.7,0.0,12.2,,0,2697.6,mends_1_0_to_1_3.rst
mends_1_3,rto_engine,flat,25.6,0.0,12.7,,,,mends_1_0_to_1_3.rst
