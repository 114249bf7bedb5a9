name,figure,value
das_band,bench_bins_per_kcycle,1000
das_band,cell_area_um2,436768
das_band,core_area_um2,928628
das_band,die_area_um2,945230
das_band,excepted_endpoints,6390
das_band,exceptions,17
das_band,hold_slack_ns,0.045865
das_band,max_delays_ns,94.24
das_band,period_ns,8
das_band,power_mw,26.4603
das_band,setup_slack_ns,0.027054
das_band,synth_cells,21358
das_band,timed_endpoints,20332
das_band,wire_length_um,1.18191e+06
das_band_4k,bench_bins_per_kcycle,1000
das_band_4k,cell_area_um2,442313
das_band_4k,core_area_um2,1.18096e+06
das_band_4k,die_area_um2,1.19968e+06
das_band_4k,excepted_endpoints,6472
das_band_4k,exceptions,17
das_band_4k,hold_slack_ns,0.039448
das_band_4k,max_delays_ns,94.24
das_band_4k,period_ns,8
das_band_4k,power_mw,28.5861
das_band_4k,setup_slack_ns,0.028893
das_band_4k,synth_cells,21610
das_band_4k,timed_endpoints,20578
das_band_4k,wire_length_um,1.20771e+06
das_top,bench_bins_per_kcycle,1000
das_top,cell_area_um2,343199
das_top,core_area_um2,4.71918e+06
das_top,die_area_um2,4.76541e+06
das_top,excepted_endpoints,7390
das_top,exceptions,10
das_top,hold_slack_ns,0.072577
das_top,max_delays_ns,48
das_top,multicycles,3
das_top,period_ns,8
das_top,power_mw,118.006
das_top,setup_slack_ns,0.535422
das_top,synth_cells,13109
das_top,timed_endpoints,20818
das_top,wire_length_um,852728
das_top_4k,bench_bins_per_kcycle,1000
das_top_4k,cell_area_um2,352195
das_top_4k,core_area_um2,6.02472e+06
das_top_4k,die_area_um2,6.07686e+06
das_top_4k,excepted_endpoints,7486
das_top_4k,exceptions,10
das_top_4k,hold_slack_ns,0.091364
das_top_4k,max_delays_ns,48
das_top_4k,multicycles,3
das_top_4k,period_ns,8
das_top_4k,power_mw,128.831
das_top_4k,setup_slack_ns,0.226248
das_top_4k,synth_cells,13093
das_top_4k,timed_endpoints,21092
das_top_4k,wire_length_um,941066
das_top_eco,bench_bins_per_kcycle,1000
das_top_eco,cell_area_um2,322729
das_top_eco,core_area_um2,4.61338e+06
das_top_eco,die_area_um2,4.65911e+06
das_top_eco,excepted_endpoints,6822
das_top_eco,exceptions,10
das_top_eco,hold_slack_ns,0.060911
das_top_eco,max_delays_ns,48.695
das_top_eco,multicycles,3
das_top_eco,period_ns,8.695
das_top_eco,power_mw,108.961
das_top_eco,setup_slack_ns,1.29586
das_top_eco,synth_cells,12146
das_top_eco,timed_endpoints,19210
das_top_eco,wire_length_um,767503
