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
das_top,bench_bins_per_kcycle,1000
das_top,cell_area_um2,287740
das_top,core_area_um2,5.45703e+06
das_top,die_area_um2,5.50634e+06
das_top,excepted_endpoints,6100
das_top,exceptions,10
das_top,hold_slack_ns,0.085615
das_top,max_delays_ns,48.695
das_top,multicycles,3
das_top,period_ns,8.695
das_top,power_mw,152.544
das_top,setup_slack_ns,1.17584
das_top,synth_cells,12072
das_top,timed_endpoints,17254
das_top,wire_length_um,794930
