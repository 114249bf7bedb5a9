run,date,commit,level,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
das_band_place_1,2026-12-20,30eeece,das_band,place,-10.371,-20.17,0.030,,,450574,58.7,das_band_place_1.rst
das_band_cts_1,2026-12-20,30eeece+flow,das_band,cts,-1.278,-16.5,0.101,,,,,das_band_cts_1.rst
das_band_cts_2,2026-12-20,30eeece+flow,das_band,cts,-0.570,-13.92,0.101,,,461133,,das_band_cts_2.rst
das_band_cts_3,2026-12-20,30eeece+flow,das_band,cts,-0.629,-14.97,0.099,,,463470,,das_band_cts_2.rst
das_band_cts_4,2026-12-20,30eeece+flow,das_band,cts,-0.570,-12.83,0.099,,,463100,,das_band_cts_2.rst
das_band_route_1,2026-12-20,30eeece+flow,das_band,final,-0.428,-9.553,0.067,0,0,466005,60.7,das_band_route_1.rst
das_band_signoff_1,2026-12-20,30eeece+flow,das_band,signoff,-1.078,-185.8,0.044,,0,466005,60.7,das_band_route_1.rst
das_band_route_2,2026-12-20,549260a+flow,das_band,final,-0.464,-9.259,0.079,0,0,472448,61.6,das_band_route_2.rst
das_band_route_3,2026-12-20,71765b8+flow,das_band,final,-0.618,-14.27,0.075,0,0,469991,61.2,das_band_route_2.rst
das_band_route_4,2026-12-20,71765b8+flow,das_band,final,-0.614,-14.37,0.074,0,0,470120,61.3,das_band_route_2.rst
das_band_signoff_2,2026-12-20,71765b8+flow,das_band,signoff,-0.679,-15.8,0.058,,0,470120,61.3,das_band_signoff_2.rst
das_top_global_1,2026-12-20,30eeece,das_top,global,,,,,,,,das_top_global_1.rst
das_top_place_1,2026-12-20,549260a+top,das_top,place,-0.650,-2.60,0.027,,,280033,51.0,das_top_place_2.rst
das_top_place_2,2026-12-20,549260a+top,das_top,place,0.770,0.00,0.002,,,280220,57.0,das_top_place_2.rst
das_top_route_1,2026-12-20,7a440a1+top,das_top,final,1.184,0.00,0.088,0,0,287044,58.4,das_top_route_1.rst
das_top_route_2,2026-12-20,549260a+top,das_top,final,1.200,0.00,0.081,0,0,287689,58.5,das_top_route_1.rst
das_top_route_3,2026-12-20,549260a+top,das_top,final,1.191,0.00,0.091,0,0,288036,,das_top_route_3.rst
das_top_signoff_1,2026-12-20,71765b8+top,das_top,signoff,1.178,,0.077,,0,288040,,das_top_signoff_1.rst
das_top_route_4,2026-12-20,71765b8+top,das_top,final,1.163,0.00,0.050,0,0,289629,58.9,das_top_signoff_1.rst
das_top_signoff_2,2026-12-20,71765b8+top,das_top,signoff,1.158,,0.038,,0,289629,58.9,das_top_signoff_1.rst
das_top_route_5,2026-12-20,7e54901+top,das_top,final,1.168,0.00,0.060,0,0,288234,58.6,das_top_signoff_1.rst
das_top_signoff_3,2026-12-20,7e54901+top,das_top,signoff,1.161,,0.043,,0,288234,58.6,das_top_signoff_1.rst
das_band_route_5,2026-12-20,e62bd8b,das_band,final,0.078,0.00,0.064,0,0,470260,61.3,das_band_eco_1.rst
das_band_signoff_3,2026-12-20,e62bd8b,das_band,signoff,-0.027,-0.069,0.038,,0,470260,61.3,das_band_eco_1.rst
das_band_eco_1,2026-12-20,cd0537a,das_band,eco,0.063,0.00,0.038,0,0,470271,61.3,das_band_eco_1.rst
das_band_route_6,2026-12-20,cd0537a,das_band,final,0.173,0.00,0.030,0,0,468990,61.1,das_band_eco_1.rst
das_band_signoff_4,2026-12-20,cd0537a,das_band,signoff,0.065,0.00,0.022,,0,468990,61.1,das_band_eco_1.rst
das_top_route_6,2026-12-20,cd0537a,das_top,final,1.176,0.00,0.086,0,0,288016,56.4,das_top_signoff_1.rst
flat_1,2026-12-20,cd0537a,das_top+4 das_band,flat,0.065,0.00,0.008,,,,,flat_1.rst
das_top_signoff_4,2026-12-20,cd0537a,das_top,signoff,1.176,0.00,0.086,,0,287740,56.4,das_top_signoff_4.rst
eco_timing_1,2026-12-20,cd0537a+d4a6823,das_band,eco,0.065,0.00,0.022,,,468990,61.1,eco_timing_1.rst
eco_timing_2,2026-12-20,cd0537a+d4a6823,das_band,eco,0.028,0.00,0.020,,0,469066,61.1,eco_timing_1.rst
eco_timing_2_signoff,2026-12-20,cd0537a+d4a6823,das_band,signoff,0.128,0.00,0.070,,,469066,61.1,eco_timing_1.rst
eco_timing_3,2026-12-20,cd0537a+d4a6823,das_top,eco,1.174,0.00,0.086,,,287740,56.3,eco_timing_1.rst
das_band_bench_1,2026-12-20,a48265a,das_band,bench,,,,,,,,bench_drift_1.rst
das_top_bench_1,2026-12-20,a48265a,das_top,bench,,,,,,,,bench_drift_1.rst
das_band_bench_2,2026-12-20,71a43a6,das_band,bench,,,,,,,,bench_drift_1.rst
das_top_bench_2,2026-12-20,71a43a6,das_top,bench,,,,,,,,bench_drift_1.rst
strip_1,2026-12-20,26ebab7+5e805b4,das_band+das_top,final,,,,0,0,,,utilization.rst
strip_2,2026-12-20,5e805b4,das_band,final,0.163,0.00,0.071,0,0,,61.8,utilization.rst
strip_2_top,2026-12-20,5e805b4,das_top,final,1.203,0.00,0.085,0,0,,60.2,utilization.rst
das_band_route_7,2026-12-20,e3f4b2f,das_band,final,0.036,0.00,0.067,0,0,470987,70.5,closure_1.rst
das_top_route_7,2026-12-20,e3f4b2f,das_top,final,0.937,0.00,0.065,0,0,334303,71.0,closure_1.rst
das_band_signoff_5,2026-12-20,e3f4b2f,das_band,signoff,0.037,0.00,0.064,,0,470987,70.5,closure_1.rst
das_band_signoff_6,2026-12-20,e3f4b2f,das_band,signoff,0.037,0.00,0.064,,0,470987,70.5,closure_1.rst
das_top_signoff_5,2026-12-20,e3f4b2f,das_top,signoff,0.937,0.00,0.066,,0,334303,71.0,closure_1.rst
flat_2,2026-12-20,e3f4b2f,das_top+4 das_band,flat,0.036,0.00,0.039,,,,,closure_1.rst
signoff_clean_1,2026-12-20,dc195a2,das_band+das_top,signoff,0.037,0.00,0.064,,0,,,signoff_clean_1.rst
das_top_route_8,2026-12-20,018e407,das_top,final,1.221,0.00,0.056,0,0,332277,70.5,release_2.rst
das_top_signoff_6,2026-12-20,018e407,das_top,signoff,,,,,,332277,70.5,release_2.rst
release_1_band,2026-12-20,4065212,das_band,signoff,0.037,0.00,0.064,,0,470987,70.5,release_2.rst
release_1_top,2026-12-20,4065212,das_top,signoff,1.228,0.00,0.055,,0,332277,70.5,release_2.rst
ir_east_1,2026-12-20,4065212,das_top,ir,,,,,,,,release_2.rst
release_2_band,2026-12-20,d60b139,das_band,signoff,0.037,0.00,0.064,,0,470987,70.5,release_2.rst
release_2_top,2026-12-20,d60b139,das_top,signoff,1.228,0.00,0.055,,0,332277,70.5,release_2.rst
flat_3,2026-12-20,d60b139,das_top+4 das_band,flat,0.036,0.00,0.031,,,,,release_2.rst
antenna_strict_1,2026-12-20,d60b139,das_top+4 das_band,antenna,,,,,0,,,release_2.rst
area_1_base,2026-12-21,d60b139,das_band,synth,-0.08,,,,,376367,,area_1.rst
area_1_cic_gate,2026-12-21,d60b139+trial,das_band,synth,-0.08,,,,,367325,,area_1.rst
area_1_nco_address,2026-12-21,d60b139+trial,das_band,synth,-0.08,,,,,379078,,area_1.rst
area_1_nco_sign,2026-12-21,d60b139+trial,das_band,synth,-0.08,,,,,378380,,area_1.rst
area_1_nco_both,2026-12-21,d60b139+trial,das_band,synth,-0.08,,,,,377499,,area_1.rst
area_1_fir_mask,2026-12-21,d60b139+trial,das_band,synth,-0.08,,,,,372120,,area_1.rst
area_1_fir_mask_gate,2026-12-21,d60b139+trial,das_band,synth,-0.08,,,,,371941,,area_1.rst
area_1_combined,2026-12-21,d60b139+trial,das_band,synth,-0.08,,,,,362285,,area_1.rst
area_1_head,2026-12-21,873cdc9,das_band,synth,-0.08,,,,,349621,,area_1.rst
area_1_head_candidates,2026-12-21,873cdc9+trial,das_band,synth,-0.08,,,,,334867,,area_1.rst
fir_fold_a,2026-12-21,d60b139+trial,das_band,synth,-0.08,,,,,387549,,fir_fold_trial.rst
fir_fold_b,2026-12-21,d60b139+trial,das_band,synth,-0.08,,,,,385466,,fir_fold_trial.rst
das_band_bench_3,2026-12-21,89a0e14,das_band,bench,,,,,,,,compare_release_1.rst
das_band_bench_4,2026-12-21,89a0e14+tb,das_band,bench,,,,,,,,compare_release_1.rst
das_band_bench_5,2026-12-21,873cdc9+tb,das_band,bench,,,,,,,,compare_release_1.rst
das_band_bench_6,2026-12-21,873cdc9+tb,das_band,bench,,,,,,,,compare_release_1.rst
compare_release_1,2026-12-21,873cdc9+tb,das_band,compare,,,,,,,,compare_release_1.rst
compare_release_1_late,2026-12-21,873cdc9+tb,das_band,compare,,,,,,,,compare_release_1.rst
cordic_four_place,2026-12-21,89a0e14+trial,das_band,place,-4.408,-279.98,,,,,,cordic_fold_1.rst
cordic_four_cts,2026-12-21,89a0e14+trial,das_band,cts,-0.305,-6.02,0.091,,,,,cordic_fold_1.rst
cordic_two_place,2026-12-21,873cdc9,das_band,place,-1.087,,,,,,,cordic_fold_1.rst
cordic_two_cts,2026-12-21,873cdc9,das_band,cts,0.049,0.00,0.091,,,,,cordic_fold_1.rst
cordic_base_cts,2026-12-21,89a0e14,das_band,cts,0.038,0.00,,,,,,cordic_fold_1.rst
das_band_route_8,2026-12-21,873cdc9,das_band,final,0.027,0.00,0.039,0,0,,,cordic_fold_1.rst
das_band_route_9,2026-12-21,873cdc9+trial,das_band,final,0.026,0.00,0.036,0,0,,,cordic_fold_1.rst
das_band_route_10,2026-12-21,50fd623,das_band,final,0.052,0.00,0.039,0,0,,,cordic_fold_1.rst
das_band_slack_1,2026-12-21,50fd623,das_band,signoff,0.053,,0.039,,,,,cordic_fold_1.rst
das_top_route_9,2026-12-21,50fd623,das_top,final,1.144,0.00,0.065,0,0,,,cordic_fold_1.rst
das_band_route_11,2026-12-21,1ada893,das_band,final,0.080,0.00,0.063,0,0,,,cordic_fold_1.rst
das_top_route_10,2026-12-21,1ada893,das_top,final,1.100,0.00,0.068,0,0,,,cordic_fold_1.rst
signoff_1_band,2026-12-21,3fd7779,das_band,signoff,0.081,0.00,0.063,,0,422459,71.1,closure_2.rst
signoff_1_top,2026-12-21,3fd7779,das_top,signoff,1.100,0.00,0.067,,0,335417,,closure_2.rst
flat_4,2026-12-21,3fd7779,das_top+4 das_band,flat,0.080,0.00,-0.000,,,,,closure_2.rst
das_top_route_11,2026-12-21,3fd7779+flow,das_top,final,1.143,0.00,0.071,0,0,,,closure_2.rst
flat_5,2026-12-21,3fd7779+flow,das_top+4 das_band,flat,,,0.014,,,,,closure_2.rst
das_top_route_12,2026-12-21,253d5aa,das_top,final,1.118,0.00,0.071,0,0,335392,71.1,closure_2.rst
das_top_slack_3,2026-12-21,253d5aa,das_top,signoff,1.119,,0.071,,,,,closure_2.rst
flat_6,2026-12-21,253d5aa,das_top+4 das_band,flat,0.080,0.00,0.063,,,,,closure_2.rst
release_3_band,2026-12-21,b719090,das_band,signoff,0.081,0.00,0.063,,0,422459,71.1,release_3.rst
release_3_top,2026-12-21,b719090,das_top,signoff,1.119,0.00,0.071,,0,335392,71.1,release_3.rst
flat_7,2026-12-21,b719090,das_top+4 das_band,flat,0.080,0.00,0.063,,,,,release_3.rst
ci_1,2026-12-21,b719090,das_band+das_top,ci,,,,,,,,release_3.rst
signoff_2_band,2026-12-21,253d5aa,das_band,signoff,0.081,0.00,0.063,,0,422459,71.1,closure_2.rst
signoff_2_top,2026-12-21,253d5aa,das_top,signoff,1.119,0.00,0.071,,,335392,71.1,closure_2.rst
ir_east_2,2026-12-21,b719090,das_top,ir,,,,,,,,release_3.rst
ci_2,2026-12-21,dc27e5e,das_band+das_top,ci,,,,,,,,release_3.rst
compare_release_2,2026-12-21,aa58889,das_band+das_top,compare,,,,,,,,compare_release_2.rst
drc_extra_1,2026-12-21,e82cc1e,das_top,drc,,,,,0,,,drc_extra_1.rst
density_1,2026-12-21,e82cc1e,das_band,density,,,,,,,,density_1.rst
power_copies_1,2026-12-21,e82cc1e,das_band,power,,,,,,,,power_copies_1.rst
glitch_power_1,2026-12-21,9f70da6,das_band,power,,,,,,,,glitch_power_1.rst
confirm_1,2026-12-21,191dadb,das_band+das_top,signoff,0.081,0.00,0.063,,0,422459,71.1,confirm_1.rst
ci_3,2026-12-21,b1ee5a5,das_band+das_top,ci,,,,,,,,confirm_1.rst
glitch_power_2,2026-12-21,d8cd351,das_band+das_top,power,,,,,,,,glitch_power_1.rst
glitch_power_3,2026-12-21,8f30133,das_band+das_top,power,,,,,,,,glitch_power_1.rst
ir_glitch_1,2026-12-21,df00aab,das_top,ir,,,,,,,,ir_glitch_1.rst
ci_4,2026-12-21,9cf89e0,das_band+das_top,ci,,,,,,,,confirm_1.rst
clock_pins_1,2026-12-21,d4082c6,das_band,power,,,,,,,,clock_pins_1.rst
power_breakdown_1,2026-12-21,d4082c6,das_band+das_top,power,,,,,,,,power_breakdown_1.rst
gating_only_1,2026-12-21,9b7867d gating on d4082c6,das_band+das_top,power,,,,,,,,power_release_1.rst
levers_all_1,2026-12-21,9b7867d,das_band+das_top,power,0.072,0.00,0.069,,,424539,,power_release_1.rst
signoff_r12_1,2026-12-21,ae8c772,das_band+das_top,signoff,0.053,0.00,0.052,,0,422730,,clock_gates_1.rst
signoff_r12_2_band,2026-12-21,cc0e817,das_band,signoff,0.080,0.00,0.064,,0,422311,,release_4.rst
signoff_r12_2_top,2026-12-21,cc0e817,das_top,signoff,1.017,0.00,0.070,,0,313632,,release_4.rst
power_release_1,2026-12-21,3b906e2,das_band+das_top,power,,,,,,,,power_release_1.rst
ir_glitch_2,2026-12-21,3b906e2,das_top,ir,,,,,,,,ir_glitch_2.rst
compare_release_3,2026-12-21,3b906e2,das_band+das_top,compare,,,,,,,,compare_release_3.rst
release_4_band,2026-12-21,3b906e2,das_band,signoff,0.080,0.00,0.064,,0,422311,,release_4.rst
release_4_top,2026-12-21,3b906e2,das_top,signoff,1.017,0.00,0.070,,0,313632,,release_4.rst
flat_8,2026-12-21,3b906e2,das_top+4 das_band,flat,0.080,0.00,0.064,,,,,release_4.rst
power_copies_2,2026-12-21,3b906e2,das_band,power,,,,,,,,power_copies_2.rst
ci_5,2026-12-21,6cb26cc,das_band+das_top,ci,,,,,,,,release_4.rst
drc_extra_2,2026-12-21,3b906e2,das_top,drc,,,,,0,,,drc_extra_2.rst
clock_pins_2,2026-12-21,81903e7,das_band+das_top,power,,,,,,,,clock_pins_2.rst
cic_binomial_1,2026-12-21,e369c4d,das_band+das_top,signoff,0.061,0.00,0.069,,0,415788,,cic_binomial_1.rst
unit_compare_1,2026-12-21,e369c4d,das_band,compare,,,,,,,,cic_binomial_1.rst
signoff_r12_3_band,2026-12-21,cdf81ff,das_band,signoff,0.061,0.00,0.069,,0,415788,,release_5.rst
signoff_r12_3_top,2026-12-21,cdf81ff,das_top,signoff,1.296,0.00,0.085,,0,312550,,release_5.rst
release_5_band,2026-12-21,6aad8a1,das_band,signoff,0.061,0.00,0.069,,0,415788,,release_5.rst
release_5_top,2026-12-21,6aad8a1,das_top,signoff,1.296,0.00,0.085,,0,312550,,release_5.rst
flat_9,2026-12-21,6aad8a1,das_top+4 das_band,flat,0.061,0.00,0.069,,,,,release_5.rst
ci_6,2026-12-21,6aad8a1,das_band+das_top,ci,,,,,,,,release_5.rst
drc_extra_3,2026-12-21,6aad8a1,das_top,drc,,,,,0,,,drc_extra_3.rst
ir_glitch_3,2026-12-21,6aad8a1,das_top,ir,,,,,,,,ir_glitch_3.rst
power_release_2,2026-12-21,e369c4d,das_band+das_top,power,,,,,,,,power_release_2.rst
ci_7,2026-12-21,036c966,das_band+das_top,ci,,,,,,,,release_5.rst
das_top_bench_3,2026-12-21,43026ef,das_top,bench,,,,,,,,refused_bit11.rst
das_band_bench_7,2026-12-21,43026ef,das_band,bench,,,,,,,,refused_bit11.rst
refused_bit11_mutant_old,2026-12-21,0de1a1f+mutant,das_top,bench,,,,,,,,refused_bit11.rst
refused_bit11_mutant_new,2026-12-21,43026ef+mutant,das_top,bench,,,,,,,,refused_bit11.rst
refused_bit11_band1,2026-12-21,0de1a1f+mutant,das_top,bench,,,,,,,,refused_bit11.rst
refused_bit11,2026-12-21,43026ef,das_top,mutants,,,,,,,,refused_bit11.rst
spare_stage_1,2026-12-21,4f05a47,das_band,spare,,,,,0,,,spare_stage_1.rst
spare_stage_1_top,2026-12-21,4f05a47,das_top,spare,,,,,0,,,spare_stage_1.rst
release_6,2026-12-21,8c44f1a,das_band,signoff,0.055,0,0.069,0,0,430757,,release_6.rst
release_6_top,2026-12-21,8c44f1a,das_top,signoff,1.296,0,0.085,0,0,322729,,release_6.rst
das_top_eco_bench_1,2026-12-21,925a2f1+eco,das_top_eco,bench,,,,,,,,live_only_bench_1.rst
compare_release_eco_1,2026-12-21,925a2f1+eco,das_band+das_top_eco,compare,,,,,,,,live_only_bench_1.rst
compare_release_eco_netlist_1,2026-12-21,925a2f1+eco,das_band+das_top_eco,compare,,,,,,,,live_only_bench_1.rst
eco_mutants_1,2026-12-21,20476a8,das_top_eco,mutants,,,,,,,,eco_mutants_1.rst
eco_change_1,2026-12-21,d4f9db7,das_top_eco,eco,1.296,0,0.061,0,0,322729,,eco_change_1.rst
power_base_1,2026-12-21,8c44f1a,das_band,power,,,,,,,,power_base_1.rst
release_7,2026-12-21,4047ac7,das_band,signoff,0.055,0,0.069,0,0,430757,,release_7.rst
release_7_top,2026-12-21,4047ac7,das_top,signoff,1.296,0,0.085,0,0,322729,,release_7.rst
release_7_eco,2026-12-21,4047ac7,das_top_eco,signoff,1.296,0,0.061,0,0,322729,,release_7.rst
ci_8,2026-12-21,4047ac7,,ci,,,,,,,,release_7.rst
release_8,2026-12-21,7e987ec,das_band,signoff,0.055,0,0.069,0,0,430757,,release_8.rst
release_8_top,2026-12-21,7e987ec,das_top,signoff,1.296,0,0.085,0,0,322729,,release_8.rst
release_8_eco,2026-12-21,7e987ec,das_top_eco,signoff,1.296,0,0.085,0,0,322729,,release_8.rst
ci_9,2026-12-21,7e987ec,,ci,,,,,,,,release_8.rst
das_band_bench_8,2026-12-21,add04cd,das_band,bench,,,,,,,,compare_release_4.rst
das_band_bench_9,2026-12-21,887f528+list,das_band,bench,,,,,,,,compare_release_4.rst
compare_release_4,2026-12-21,9c9d817,das_band+das_top,compare,,,,,,,,compare_release_4.rst
compare_release_4_bad,2026-12-21,887f528,das_band+das_top,compare,,,,,,,,compare_release_4.rst
compare_release_4_netlist,2026-12-21,9c9d817,das_band+das_top_eco,compare,,,,,,,,compare_release_4.rst
unit_compare_2,2026-12-21,9c9d817,das_band,compare,,,,,,,,compare_release_4.rst
unit_compare_2_bad,2026-12-21,9c9d817,das_band,compare,,,,,,,,compare_release_4.rst
spare_grid_1_base,2026-12-21,add04cd,das_band,eco,0.062,0,0.061,0,0,414761,71.6,spare_grid_1.rst
spare_grid_1_base_top,2026-12-21,add04cd,das_top,eco,0.586,0,0.064,,0,311741,71.4,spare_grid_1.rst
spare_grid_1,2026-12-21,22710f7,das_band,final,0.040,0,0.055,1,0,424111,73.2,spare_grid_1.rst
spare_grid_1_top,2026-12-21,22710f7,das_top,final,0.619,0,0.056,,0,318498,72.9,spare_grid_1.rst
start_8000_band,2026-12-21,add04cd,das_band,signoff-timing,0.046,0,0.060,0,,415285,,start_8000.rst
start_8000_top,2026-12-21,add04cd,das_top,final,0.586,0,0.064,,,,,start_8000.rst
clock_8000_gates,2026-12-21,add04cd+flow,das_band,signoff-timing,0.091,0,0.064,,,,,clock_8000.rst
clock_8000_fir,2026-12-21,11c99fe~+rtl,das_band,signoff-timing,0.055,0,0.046,,,412825,,clock_8000.rst
clock_8000_margin,2026-12-21,90822e4,das_band,signoff-timing,0.110,0,0.050,,,411257,,clock_8000.rst
clock_8000_top,2026-12-21,90822e4,das_top,signoff-timing,0.618,0,0.061,,,,,clock_8000.rst
clock_pins_3,2026-12-22,b911a29,das_band,probe,,,,,,,,clock_pins_3.rst
release_9_band,2026-12-22,c4dfe21,das_band,signoff,0.084,0,0.042,0,0,425747,57.1,release_9.rst
release_9_top,2026-12-22,c4dfe21,das_top,signoff,0.641,0,0.073,0,0,318447,55.5,release_9.rst
ci_10,2026-12-22,c4dfe21,,ci,,,,,,,,release_9.rst
power_2000,2026-12-22,c4dfe21,das_band+das_top,power,,,,,,,,power_2000.rst
ir_glitch_4,2026-12-22,c4dfe21,das_top,probe,,,,,,,,ir_glitch_4.rst
drc_extra_4,2026-12-22,c4dfe21,das_band+das_top,drc,,,,,0,,,drc_extra_4.rst
density_2,2026-12-22,c4dfe21,das_band,probe,,,,,,,,density_2.rst
ci_11,2026-12-22,f6f5bab,,ci,,,,,,,,release_9.rst
clock_pins_4,2026-12-22,978cc8b,das_band,probe,,,,,,,,clock_pins_4.rst
refused_band3_1,2026-12-22,f5e3ed4,das_top,bench,,,,,,,,refused_band3_1.rst
refused_band3_1_compare,2026-12-22,be440bd,das_band+das_top,compare,,,,,,,,refused_band3_1.rst
refused_band3_1_bad,2026-12-22,f5e3ed4+scratch,das_top,bench,,,,,,,,refused_band3_1.rst
refused_band3_1_netlist,2026-12-22,f80d99f,das_band+das_top,compare,,,,,,,,refused_band3_1.rst
density_3,2026-12-22,ec2f810,das_top,probe,,,,,,,,density_3.rst
ci_12,2026-12-22,ae4bf22,,ci,,,,,,,,release_9.rst
confirm_2_band,2026-12-22,ef848a2,das_band,signoff,0.084,0,0.042,0,0,425747,57.1,confirm_2.rst
confirm_2_top,2026-12-22,ef848a2,das_top,signoff,0.641,0,0.073,0,0,318447,55.5,confirm_2.rst
start_4k_1_band,2026-12-22,53a54df+flow,das_band_4k,final,-0.318,-27.02,0.046,0,0,,56.9,derivative_start_1.rst
start_4k_1_top,2026-12-22,53a54df+flow,das_top_4k,final,-0.205,-11.50,0.064,0,0,323801,55.2,derivative_start_1.rst
lead_1_band,2026-12-22,53a54df+flow,das_band_4k,final,0.040,0,0.041,0,0,428334,56.9,derivative_start_1.rst
compare_release_5,2026-12-22,8460861,das_band+das_top,compare,,,,,,,,compare_derivative_1.rst
compare_release_5_bad,2026-12-22,8460861,das_band+das_top,compare,,,,,,,,compare_derivative_1.rst
compare_release_5_netlist,2026-12-22,8460861,das_band+das_top,compare,,,,,,,,compare_derivative_1.rst
unit_compare_3,2026-12-22,8460861,das_band,compare,,,,,,,,compare_derivative_1.rst
compare_derivative_1,2026-12-22,8460861,das_top_4k+das_top,compare,,,,,,,,compare_derivative_1.rst
compare_derivative_1_early,2026-12-22,8460861,das_top_4k+das_top,compare,,,,,,,,compare_derivative_1.rst
compare_derivative_1_netlist,2026-12-22,8460861,das_top_4k+das_top,compare,,,,,,,,compare_derivative_1.rst
own_checks_4k_1_r20,2026-12-22,f0406ee,das_top+4 das_band,flat,0.083,0.00,0.070,,,,,own_checks_4k_1.rst
own_checks_4k_1,2026-12-22,1173738,das_top_4k+4 das_band_4k,flat,0.042,0.00,0.089,,,,,own_checks_4k_1.rst
ci_13,2026-12-22,204c1e1,,ci,,,,,,,,ci_13.rst
ci_14,2026-12-22,204c1e1,,ci,,,,,,,,ci_13.rst
ci_15,2026-12-22,1173738,,ci,,,,,,,,ci_13.rst
own_checks_4k_1_glitch,2026-12-22,1dbefac,das_top_4k+4 das_band_4k,power,,,,,,,,own_checks_4k_1.rst
ci_16,2026-12-22,7733f9e,,ci,,,,,,,,ci_16.rst
release_10_band,2026-12-22,7733f9e,das_band,signoff,0.123,0,0.046,0,0,,57.1,release_10.rst
release_10_top,2026-12-22,7733f9e,das_top,signoff,0.541,0,0.062,0,0,,55.5,release_10.rst
release_10_band_4k,2026-12-22,7733f9e,das_band_4k,signoff,0.043,0,0.041,0,0,,57.6,release_10.rst
release_10_top_4k,2026-12-22,7733f9e,das_top_4k,signoff,0.320,0,0.058,0,0,,56.1,release_10.rst
power_release_10,2026-12-22,7733f9e,das_top+4 das_band,power,,,,,,,,power_release_10.rst
ir_glitch_5,2026-12-22,7733f9e,das_top_4k,probe,,,,,,,,power_release_10.rst
release_11_band,2026-12-23,b6745f5,das_band,signoff,0.027,0,0.046,0,0,436768,57.1,release_12.rst
release_11_top,2026-12-23,b6745f5,das_top,signoff,0.535,0,0.073,0,0,343199,57.0,release_12.rst
release_11_band_4k,2026-12-23,b6745f5,das_band_4k,signoff,0.029,0,0.039,0,0,442313,57.6,release_12.rst
release_11_top_4k,2026-12-23,b6745f5,das_top_4k,signoff,0.226,0,0.091,0,0,352195,55.8,release_12.rst
release_12_band,2026-12-23,b6d20fb,das_band,signoff,0.027,0,0.046,0,0,436768,57.1,release_12.rst
release_12_top,2026-12-23,b6d20fb,das_top,signoff,0.535,0,0.073,0,0,343199,57.0,release_12.rst
release_12_band_4k,2026-12-23,b6d20fb,das_band_4k,signoff,0.029,0,0.039,0,0,442313,57.6,release_12.rst
release_12_top_4k,2026-12-23,b6d20fb,das_top_4k,signoff,0.226,0,0.091,0,0,352195,55.8,release_12.rst
config_sets_1,2026-12-23,54a0764,das_top+das_band,layout,,,,,,,,config_sets_1.rst
power_release_12,2026-12-23,b6d20fb,das_top+4 das_band,power,,,,,,,,power_release_12.rst
ir_glitch_6,2026-12-23,b6d20fb,das_top,probe,,,,,,,,power_release_12.rst
ir_glitch_7,2026-12-23,b6d20fb,das_top_4k,probe,,,,,,,,power_release_12.rst
ci_17,2026-12-23,b6d20fb,,ci,,,,,,,,ci_17.rst
clock_pins_5,2026-12-23,95359e4,das_band,probe,,,,,,,,clock_pins_5.rst
known_bands_1,2026-12-23,901fcb2,das_top,bench,,,,,,,,known_bands_1.rst
release_13_band,2026-12-23,901fcb2,das_band,signoff,0.027,0,0.046,0,0,436768,57.1,release_13.rst
release_13_top,2026-12-23,901fcb2,das_top,signoff,0.556,0,0.059,0,0,344224,57.2,release_13.rst
release_13_band_4k,2026-12-23,901fcb2,das_band_4k,signoff,0.029,0,0.039,0,0,442313,57.6,release_13.rst
release_13_top_4k,2026-12-23,901fcb2,das_top_4k,signoff,0.309,0,0.061,0,0,346530,55.8,release_13.rst
power_release_13,2026-12-23,95359e4,das_top+4 das_band,power,,,,,,,,power_release_13.rst
ir_glitch_8,2026-12-23,95359e4,das_top,probe,,,,,,,,power_release_13.rst
ir_glitch_9,2026-12-23,95359e4,das_top_4k,probe,,,,,,,,power_release_13.rst
ci_18,2026-12-23,6f5478b,,ci,,,,,,,,ci_18.rst
ring_frames_1,2026-12-24,ccc463a,das_top+das_top_4k,bench,,,,,,,,ring_frames_1.rst
release_14_band,2026-12-24,ccc463a,das_band,signoff,0.027,0,0.046,0,0,436768,57.1,release_14.rst
release_14_top,2026-12-24,ccc463a,das_top,signoff,0.556,0,0.059,0,0,344224,57.2,release_14.rst
release_14_band_4k,2026-12-24,ccc463a,das_band_4k,signoff,0.029,0,0.039,0,0,442313,57.6,release_14.rst
release_14_top_4k,2026-12-24,ccc463a,das_top_4k,signoff,0.309,0,0.061,0,0,346530,55.8,release_14.rst
ci_19,2026-12-24,aae76e9,,ci,,,,,,,,ci_19.rst
