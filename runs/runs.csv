run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
grid_stacks,2026-12-20,power grid,,,,,,,
first_placement_taps5,2026-12-20,detailed placement,32.0,0.0,18.5,0,,13152.9,33855
first_placement_taps6,2026-12-20,detailed placement,44.4,0.0,24.2,0,,13618.5,37118
clock_tree_trial_taps6,2026-12-20,clock tree,18.9,0.0,13.5,,,,
first_route_start,2026-12-20,detailed route,,,,0,394,,
first_route_ties,2026-12-20,detailed route,,,,0,226,,
first_route_channel10,2026-12-20,detailed route,,,,0,1536,,
first_route_channel,2026-12-20,detailed route,,,,0,266,,
first_route_adjust,2026-12-20,detailed route,,,,0,274,,
first_route_pins_east,2026-12-20,detailed route,,,,0,323,,
first_route_strips,2026-12-20,detailed route,1.9,0.0,9.7,0,0,,
signoff_first,2026-12-20,sign-off,16.9,0.0,7.5,0,389,13875.6,37254
signoff_second,2026-12-20,sign-off,24.3,0.0,8.1,0,0,13876.2,37508
signoff_eco,2026-12-20,sign-off,24.2,0.0,8.1,0,0,13920.6,38114
scan_chains,2026-12-20,detailed placement,10.3,0.0,5.4,,,,
clock_tree_icgx1,2026-12-20,clock tree,5.4,0.0,7.7,,,,
clock_tree_gates,2026-12-20,clock tree,15.0,0.0,5.1,,,,
signoff_clean,2026-12-20,sign-off,24.2,0.0,8.1,0,0,13920.6,38114
signoff_pass,2026-12-20,sign-off,24.2,0.0,8.1,0,0,13920.6,38114
signoff_release_check,2026-12-20,sign-off,24.2,0.0,8.1,0,0,13920.6,38114
cts_gates_on,2026-12-20,clock tree,3.2,0.0,8.3,,,,35984
cts_crpr_scan_enable,2026-12-20,clock tree,24.8,0.0,8.1,,,,35815
cts_gate_icgx1,2026-12-20,clock tree,16.6,0.0,8.0,,,,35524
signoff_clock_hold_first,2026-12-20,sign-off,25.9,0.0,9.8,0,0,13879.0,37238
route_margin_zero,2026-12-20,ECO,23.5,0.0,8.1,0,0,,36958
route_no_padding,2026-12-20,ECO,23.5,0.0,9.2,0,0,,36121
route_allowance,2026-12-20,ECO,23.5,0.0,5.6,0,0,,35348
signoff_clock_hold,2026-12-20,sign-off,33.0,0.0,7.0,0,0,13734.2,35466
signoff_record,2026-12-20,sign-off,33.0,0.0,7.0,0,0,13734.2,35466
release_1_0,2026-12-20,sign-off,33.0,0.0,7.0,0,0,13734.2,35466
drc_seed3,2026-12-20,sign-off drc,,,,,0,,
drc_seed4,2026-12-20,sign-off drc,,,,,0,,
drc_seed5,2026-12-20,sign-off drc,,,,,0,,
drc_seed6,2026-12-20,sign-off drc,,,,,0,,
drc_seed7,2026-12-20,sign-off drc,,,,,0,,
drc_seed8,2026-12-20,sign-off drc,,,,,0,,
drc_seed9,2026-12-20,sign-off drc,,,,,0,,
drc_seed10,2026-12-20,sign-off drc,,,,,0,,
drc_seed11,2026-12-20,sign-off drc,,,,,0,,
drc_seed12,2026-12-20,sign-off drc,,,,,0,,
eco_first_layout,2026-12-20,eco repair,-63.9,,7.7,,0,,35858
eco_trial_1,2026-12-20,sign-off eco,33.0,,-1.8,,0,6189.3,35858
eco_trial_2,2026-12-20,sign-off eco,33.0,,7.2,,0,6189.3,35858
eco_trial_3,2026-12-20,sign-off eco,32.9,,7.2,,0,6195.1,35919
eco_trial_4,2026-12-20,sign-off eco,32.9,,7.2,,0,6190.5,35866
eco_trial_5,2026-12-20,sign-off eco,32.9,,7.2,,0,6185.1,35808
eco_record,2026-12-20,sign-off eco,32.9,,7.2,,0,6185.1,35808
eco_gatesim,2026-12-20,sign-off gatesim,,,,,,,35808
release_1_1,2026-12-20,sign-off release,32.9,,7.2,,0,6185.1,35808
ci_1_1,2026-12-20,ci,,,,,,,
grade_build_base,2026-12-21,grade eco repair,20.6,0.0,5.1,0,,,32228
grade_build_effort,2026-12-21,grade eco repair,17.4,0.0,7.8,0,,,31774
grade_build_target,2026-12-21,grade eco repair,14.6,0.0,7.7,0,,,32393
grade_build_both,2026-12-21,grade eco repair,24.9,0.0,7.6,0,,,32131
grade_slack_base,2026-12-21,grade sign-off slack,23.7,,4.9,,,,
grade_slack_both,2026-12-21,grade sign-off slack,30.7,,6.1,,,,
grade_signoff_first,2026-12-21,grade sign-off,30.7,,6.1,,0,6193.8,35659
grade_hold_correlation,2026-12-21,grade hold correlation,,,,,,,
grade_pins,2026-12-21,grade eco repair,5.1,0.0,7.6,0,,,32131
grade_margin_15,2026-12-21,grade eco repair,36.5,0.0,5.5,0,,,32131
grade_margin_25,2026-12-21,grade eco repair,38.7,0.0,4.7,0,,,32131
grade_signoff,2026-12-21,grade sign-off,40.6,,4.0,,0,6202.2,35951
release_1_2,2026-12-21,sign-off release,40.6,,4.0,,0,6202.2,35951
ci_1_2,2026-12-21,ci,,,,,,,
compact_floorplan,2026-12-21,compact floorplan,,,,,,,31966
compact_place,2026-12-21,compact global route,7.7,0.0,4.1,0,,,31966
compact_route_1,2026-12-21,compact eco repair,19.1,0.0,6.5,0,0,,31966
compact_signoff_first,2026-12-21,compact sign-off,27.3,,5.2,,0,6244.9,36133
compact_hold_correlation,2026-12-21,compact hold correlation,,,,,,,
compact_cts_32,2026-12-21,compact eco repair,22.4,0.0,7.1,0,0,,31966
compact_cts_48,2026-12-21,compact clock tree,24.7,0.0,5.3,,,,31966
compact_signoff,2026-12-21,compact sign-off,29.8,,6.6,,0,6260.1,36411
compact_record,2026-12-21,compact sign-off,29.8,,6.6,,0,6260.1,36411
compact_holdoff_slew,2026-12-21,compact clock-pin slew,,,,,,,
compact_hold_correlation_kept,2026-12-21,compact hold correlation,,,,,,,
release_1_3,2026-12-21,sign-off release,29.8,,6.6,,0,6260.1,36411
ci_1_3,2026-12-21,ci,,,,,,,
compact_hold_chains,2026-12-21,compact hold chains,,,,,,,
eco_inhibit_try1,2026-12-21,inhibit ECO sign-off (partial),,,,,,,
eco_inhibit_try2,2026-12-21,inhibit ECO sign-off (partial),29.8,,6.5,,0,6260.1,36411
eco_inhibit_try3,2026-12-21,inhibit ECO sign-off (partial),,,,,,,
inhibit_signoff,2026-12-21,inhibit ECO sign-off,29.8,,6.6,,0,6260.1,36411
inhibit_signoff_record,2026-12-21,inhibit ECO sign-off,29.8,,6.6,,0,6260.1,36411
inhibit_faults,2026-12-21,inhibit planted faults,,,,,,,
inhibit_hold_correlation,2026-12-21,inhibit hold correlation,,,,,,,
inhibit_mutants_seed2,2026-12-21,inhibit mutants probe (seed 2),,,,,,,
inhibit_drc_seed1,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed2,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed3,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed4,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed5,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed6,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed7,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed8,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed9,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed10,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed11,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed12,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
release_1_4,2026-12-21,sign-off release,29.8,,6.6,,0,6260.1,36411
ci_1_4,2026-12-21,ci,,,,,,,
inhibit_drc_seed13,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed14,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed15,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed16,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed17,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed18,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed19,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
inhibit_drc_seed49,2026-12-21,inhibit ECO sign-off drc,,,,,0,,
compact_drc,2026-12-21,compact sign-off drc,,,,,0,,
compact_drc_seed13,2026-12-21,compact sign-off drc,,,,,0,,
compact_drc_seed19,2026-12-21,compact sign-off drc,,,,,0,,
compact_drc_seed49,2026-12-21,compact sign-off drc,,,,,0,,
ci_1_4_new_machine,2026-12-21,ci,,,,,,,
ci_1_4_sequential,2026-12-21,ci,,,,,,,
ci_lanes,2026-12-21,ci,,,,,,,
release_1_4_repeat,2026-12-21,sign-off release,29.8,,6.6,,0,6260.1,36411
ci_1_4_lanes,2026-12-21,ci,,,,,,,
lowpower_power_analysis,2026-12-21,power groups,,,,,,,
lowpower_trial_tree,2026-12-21,clock tree trials,29.5,0.0,6.0,,,,
lowpower_recover,2026-12-21,power recovery trial,17.1,0.0,9.1,,,,
lowpower_trial_c2,2026-12-21,trial power check,18.7,0.0,6.5,0,0,,
lowpower_1,2026-12-21,sign-off,26.4,0.0,7.5,0,0,,
lowpower_2,2026-12-21,eco repair,25.4,0.0,8.2,0,0,,
lowpower_signoff,2026-12-21,lowpower sign-off,30.5,,6.9,,0,6262.4,35310
ci_1_5,2026-12-21,ci,,,,,,,
lowpower_drc_seed10,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed16,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed48,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed49,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed33,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed36,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed60,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed7,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed77,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed3,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed11,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed4,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed9,2026-12-21,lowpower sign-off drc,,,,,0,,
lowpower_drc_seed18,2026-12-21,lowpower sign-off drc,,,,,0,,
release_1_5,2026-12-21,sign-off release,30.5,,6.9,,0,6262.4,35310
ci_1_5_lanes,2026-12-21,ci,,,,,,,
lowpower_lockstep_1,2026-12-21,lockstep 1.4 against 1.5,,,,,,,
lowpower_lockstep_faults_1,2026-12-21,lockstep planted faults,,,,,,,
deep_synth_first,2026-12-21,synthesis,,,,,,,33173
deep_place_first,2026-12-21,detailed placement,-157.3,,,,,,
deep_place_regions,2026-12-21,detailed placement,14.7,0.0,3.7,,,,
deep_signoff_first,2026-12-21,sign-off,29.1,,4.6,,0,6538.0,33159
deep_freeze,2026-12-21,sign-off,31.4,,7.0,0,0,6533.9,32788
ci_1_6_lanes,2026-12-21,ci,,,,,,,
deep_compare_1,2026-12-21,comparison 1.5 against 1.6,,,,,,,
deep_lockstep_1,2026-12-21,lockstep 1.5 against 1.6,,,,,,,
signoff_1_6_part1,2026-12-22,sign-off all seven,31.4,,7.0,,0,6533.9,32788
ci_1_6_final,2026-12-21,ci,,,,,,,
deep_drc_seed1,2026-12-22,deep sign-off drc,,,,,0,,
deep_drc_seed2,2026-12-22,deep sign-off drc,,,,,0,,
deep_drc_seed3,2026-12-22,deep sign-off drc,,,,,0,,
deep_drc_seed4,2026-12-22,deep sign-off drc,,,,,0,,
deep_drc_seed5,2026-12-22,deep sign-off drc,,,,,0,,
deep_drc_seed6,2026-12-22,deep sign-off drc,,,,,0,,
deep_tree_first,2026-12-22,deep global route,-25.7,-25.7,5.5,0,,,
deep_tree_names,2026-12-22,sign-off slack,20.3,,6.6,,,,
deep_tree,2026-12-22,sign-off,20.3,,6.6,0,0,6502.8,32788
ci_1_6_release,2026-12-22,ci,,,,,,,
release_1_6,2026-12-22,sign-off release,20.3,,6.6,0,0,6502.8,37083
deep_final_drc_seed4,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed42,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed19,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed39,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed55,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed11,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed23,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed1,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed36,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed32,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed2,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed28,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed10,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed57,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed35,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed60,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed12,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed20,2026-12-22,deep sign-off drc,,,,,0,,
deep_final_drc_seed34,2026-12-22,deep sign-off drc,,,,,0,,
ci_1_6,2026-12-22,ci,,,,,,,
inhibit_cases_1,2026-12-22,inhibit cases on netlists,,,,,,,
inhibit_faults_1,2026-12-22,inhibit cases on faulty netlists,,,,,,,
deep_compact_first,2026-12-22,deep compact eco repair,18.9,0.0,6.1,0,0,,32806
deep_compact_keepout_endcaps,2026-12-22,deep compact detailed placement,,,,,,,32806
deep_compact_keepout,2026-12-22,deep compact sign-off,25.5,,4.8,0,0,,32806
deep_compact_spares,2026-12-22,deep compact eco repair,13.1,0.0,4.0,0,0,,32806
deep_compact_record,2026-12-22,deep compact sign-off,20.1,,3.8,,0,6421.35,32788
inhibit_faults_2,2026-12-22,inhibit cases on faulty netlists,,,,,,,
ci_1_7_lanes,2026-12-22,ci,,,,,,,
release_1_7,2026-12-22,sign-off release,20.1,,3.8,0,0,6421.4,36577
ci_1_7_release,2026-12-22,ci,,,,,,,
ci_1_7,2026-12-22,ci,,,,,,,
deep_compact_drc_seed45,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed6,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed44,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed33,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed37,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed12,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed23,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed15,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed9,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed42,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed56,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed2,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed16,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed31,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed4,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed7,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed28,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed35,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed50,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed14,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed60,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed3,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed10,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed11,2026-12-22,deep compact sign-off drc,,,,,0,,
deep_compact_drc_seed29,2026-12-22,deep compact sign-off drc,,,,,0,,
release_mends,2026-12-23,sign-off (partial),20.5,,6.0,0,0,,36604
ci_mends,2026-12-23,ci,,,,,,,
rm4_take_window,2026-12-23,core reset take window (separate testbench),,,,,,,
release_mends_signoff,2026-12-23,sign-off release 1.5.1,20.5,,6.0,,0,6354.6,36604
release_mends_signoff,2026-12-23,sign-off release 1.6.1,30.5,,6.1,,0,6623.8,38048
release_mends_signoff,2026-12-23,sign-off release 1.7.1,28.1,,4.7,,0,6532.6,37441
mends_drc_seed45,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_seed6,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_seed44,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_tests,2026-12-23,testbench tests of the mends (before and after),,,,,,,
ci_s16,2026-12-23,ci,,,,,,,
release_mends_tests,2026-12-23,sign-off release 1.5.1,20.5,,6.0,,0,6354.6,36604
release_mends_tests,2026-12-23,sign-off release 1.6.1,30.5,,6.1,,0,6623.8,38048
release_mends_tests,2026-12-23,sign-off release 1.7.1,28.1,,4.7,,0,6532.6,37441
mends_drc_dc_seed79,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed19,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed44,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed77,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed37,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed101,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed68,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed96,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed81,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed22,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed4,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed98,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed86,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed89,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed24,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed28,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed76,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed58,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed93,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed7,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed9,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed15,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed35,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed42,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed56,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed66,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed97,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed2,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed11,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed12,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed16,2026-12-23,1.7.1 sign-off drc,,,,,0,,
mends_drc_dc_seed30,2026-12-23,1.7.1 sign-off drc,,,,,0,,
ci_final_s16,2026-12-23,ci,,,,,,,
