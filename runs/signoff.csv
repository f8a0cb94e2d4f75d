name,figure,value
corr_slice,bench_symbol_cycles,124
corr_slice,cell_area_um2,277973
corr_slice,core_area_um2,541783
corr_slice,die_area_um2,555554
corr_slice,excepted_endpoints,0
corr_slice,exceptions,3
corr_slice,hold_slack_ns,0.097335
corr_slice,period_ns,8.013
corr_slice,power_mw,18.1834
corr_slice,setup_slack_ns,1.03154
corr_slice,synth_cells,10369
corr_slice,timed_endpoints,17406
corr_slice,wire_length_um,758801
rxbb,bench_symbol_cycles,123.99
rxbb,cell_area_um2,442908
rxbb,core_area_um2,4.18463e+06
rxbb,die_area_um2,4.41523e+06
rxbb,excepted_endpoints,2488
rxbb,exceptions,31
rxbb,hold_slack_ns,0.114321
rxbb,max_delays_ns,8
rxbb,period_ns,8.013
rxbb,power_mw,96.8127
rxbb,setup_slack_ns,0.741403
rxbb,synth_cells,14859
rxbb,timed_endpoints,26050
rxbb,wire_length_um,2.43805e+06
