name,figure,value
das_band,bench_bins_per_kcycle,1000
das_band,cell_area_um2,470987
das_band,core_area_um2,1.00161e+06
das_band,die_area_um2,1.01884e+06
das_band,excepted_endpoints,6322
das_band,exceptions,17
das_band,hold_slack_ns,0.064009
das_band,max_delays_ns,94.935
das_band,period_ns,8.695
das_band,power_mw,32.7191
das_band,setup_slack_ns,0.036569
das_band,synth_cells,24177
das_band,timed_endpoints,21406
das_band,wire_length_um,1.17133e+06
das_top,bench_bins_per_kcycle,1000
das_top,cell_area_um2,334303
das_top,core_area_um2,5.01898e+06
das_top,die_area_um2,5.06665e+06
das_top,excepted_endpoints,6708
das_top,exceptions,10
das_top,hold_slack_ns,0.055393
das_top,max_delays_ns,48.695
das_top,multicycles,3
das_top,period_ns,8.695
das_top,power_mw,154.519
das_top,setup_slack_ns,1.2285
das_top,synth_cells,14891
das_top,timed_endpoints,19078
das_top,wire_length_um,827413
