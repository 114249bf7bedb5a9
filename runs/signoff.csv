name,figure,value
das_band,bench_bins_per_kcycle,1000
das_band,cell_area_um2,422459
das_band,core_area_um2,927245
das_band,die_area_um2,943836
das_band,excepted_endpoints,6380
das_band,exceptions,17
das_band,hold_slack_ns,0.06289
das_band,max_delays_ns,94.935
das_band,period_ns,8.695
das_band,power_mw,29.2875
das_band,setup_slack_ns,0.080623
das_band,synth_cells,21137
das_band,timed_endpoints,20400
das_band,wire_length_um,1.14826e+06
das_top,bench_bins_per_kcycle,1000
das_top,cell_area_um2,335392
das_top,core_area_um2,4.71825e+06
das_top,die_area_um2,4.76448e+06
das_top,excepted_endpoints,6708
das_top,exceptions,10
das_top,hold_slack_ns,0.070925
das_top,max_delays_ns,48.695
das_top,multicycles,3
das_top,period_ns,8.695
das_top,power_mw,141.051
das_top,setup_slack_ns,1.11863
das_top,synth_cells,14891
das_top,timed_endpoints,19078
das_top,wire_length_um,919942
