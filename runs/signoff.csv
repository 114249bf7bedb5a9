name,figure,value
das_band,bench_bins_per_kcycle,1000
das_band,cell_area_um2,430757
das_band,core_area_um2,910829
das_band,die_area_um2,927267
das_band,excepted_endpoints,6112
das_band,exceptions,17
das_band,hold_slack_ns,0.041701
das_band,max_delays_ns,94.24
das_band,period_ns,8
das_band,power_mw,26.4846
das_band,setup_slack_ns,0.084101
das_band,synth_cells,20840
das_band,timed_endpoints,19526
das_band,wire_length_um,1.16387e+06
das_band_4k,bench_bins_per_kcycle,1000
das_band_4k,cell_area_um2,428334
das_band_4k,core_area_um2,1.16452e+06
das_band_4k,die_area_um2,1.1831e+06
das_band_4k,excepted_endpoints,6190
das_band_4k,exceptions,17
das_band_4k,hold_slack_ns,0.041267
das_band_4k,max_delays_ns,94.24
das_band_4k,period_ns,8
das_band_4k,power_mw,28.4968
das_band_4k,setup_slack_ns,0.042641
das_band_4k,synth_cells,21139
das_band_4k,timed_endpoints,19760
das_band_4k,wire_length_um,1.19726e+06
das_top,bench_bins_per_kcycle,1000
das_top,cell_area_um2,322729
das_top,core_area_um2,4.61338e+06
das_top,die_area_um2,4.65911e+06
das_top,excepted_endpoints,6822
das_top,exceptions,10
das_top,hold_slack_ns,0.072652
das_top,max_delays_ns,48
das_top,multicycles,3
das_top,period_ns,8
das_top,power_mw,117.69
das_top,setup_slack_ns,0.64073
das_top,synth_cells,12170
das_top,timed_endpoints,19176
das_top,wire_length_um,763403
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
