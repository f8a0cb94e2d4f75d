name,figure,value
corr_slice,bench_symbol_cycles,124
corr_slice,cell_area_um2,241332
corr_slice,core_area_um2,541783
corr_slice,die_area_um2,555554
corr_slice,excepted_endpoints,0
corr_slice,exceptions,3
corr_slice,hold_slack_ns,0.09008
corr_slice,period_ns,8.013
corr_slice,power_mw,31.9827
corr_slice,setup_slack_ns,1.24437
corr_slice,synth_cells,7951
corr_slice,timed_endpoints,16674
corr_slice,wire_length_um,397685
rxbb,bench_symbol_cycles,123.99
rxbb,cell_area_um2,466972
rxbb,core_area_um2,4.18463e+06
rxbb,die_area_um2,4.41523e+06
rxbb,excepted_endpoints,2542
rxbb,exceptions,31
rxbb,hold_slack_ns,0.099118
rxbb,max_delays_ns,8
rxbb,period_ns,8.013
rxbb,power_mw,153.787
rxbb,setup_slack_ns,1.10277
rxbb,synth_cells,15220
rxbb,timed_endpoints,26020
rxbb,wire_length_um,2.42794e+06
