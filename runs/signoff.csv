name,figure,value
das_band,bench_bins_per_kcycle,1000
das_band,cell_area_um2,468990
das_band,core_area_um2,1.10067e+06
das_band,die_area_um2,1.11874e+06
das_band,excepted_endpoints,6318
das_band,exceptions,17
das_band,hold_slack_ns,0.021888
das_band,max_delays_ns,94.935
das_band,period_ns,8.695
das_band,power_mw,32.7754
das_band,setup_slack_ns,0.065449
das_band,synth_cells,24583
das_band,timed_endpoints,21394
das_band,wire_length_um,1.19888e+06
