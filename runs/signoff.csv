name,figure,value
das_band,bench_bins_per_kcycle,1000
das_band,cell_area_um2,422311
das_band,core_area_um2,926808
das_band,die_area_um2,943388
das_band,excepted_endpoints,6422
das_band,exceptions,17
das_band,hold_slack_ns,0.064478
das_band,max_delays_ns,94.935
das_band,period_ns,8.695
das_band,power_mw,25.6046
das_band,setup_slack_ns,0.08036
das_band,synth_cells,20984
das_band,timed_endpoints,20456
das_band,wire_length_um,1.17485e+06
das_top,bench_bins_per_kcycle,1000
das_top,cell_area_um2,313632
das_top,core_area_um2,4.67576e+06
das_top,die_area_um2,4.72176e+06
das_top,excepted_endpoints,6808
das_top,exceptions,10
das_top,hold_slack_ns,0.07002
das_top,max_delays_ns,48.695
das_top,multicycles,3
das_top,period_ns,8.695
das_top,power_mw,113.643
das_top,setup_slack_ns,1.01695
das_top,synth_cells,12170
das_top,timed_endpoints,19176
das_top,wire_length_um,796486
