name,figure,value
corr_slice,bench_symbol_cycles,124
corr_slice,cell_area_um2,240341
corr_slice,core_area_um2,541783
corr_slice,die_area_um2,555554
corr_slice,excepted_endpoints,0
corr_slice,exceptions,3
corr_slice,hold_slack_ns,0.088013
corr_slice,period_ns,8.013
corr_slice,power_mw,31.9678
corr_slice,setup_slack_ns,1.24171
corr_slice,synth_cells,7951
corr_slice,timed_endpoints,16674
corr_slice,wire_length_um,397297
rxbb,bench_symbol_cycles,123.99
rxbb,cell_area_um2,446428
rxbb,core_area_um2,4.18463e+06
rxbb,die_area_um2,4.41523e+06
rxbb,excepted_endpoints,2488
rxbb,exceptions,31
rxbb,hold_slack_ns,0.076589
rxbb,max_delays_ns,8
rxbb,period_ns,8.013
rxbb,power_mw,153.717
rxbb,setup_slack_ns,1.33647
rxbb,synth_cells,15220
rxbb,timed_endpoints,25993
rxbb,wire_length_um,2.42522e+06
