name,figure,value
corr_slice,bench_symbol_cycles,124
corr_slice,cell_area_um2,275863
corr_slice,core_area_um2,590634
corr_slice,die_area_um2,604914
corr_slice,excepted_endpoints,0
corr_slice,exceptions,3
corr_slice,hold_slack_ns,0.075753
corr_slice,period_ns,8.013
corr_slice,power_mw,18.1888
corr_slice,setup_slack_ns,1.05844
corr_slice,synth_cells,10369
corr_slice,timed_endpoints,17406
corr_slice,wire_length_um,752461
rxbb,bench_symbol_cycles,123.99
rxbb,cell_area_um2,437648
rxbb,core_area_um2,4.29434e+06
rxbb,die_area_um2,4.52601e+06
rxbb,excepted_endpoints,2488
rxbb,exceptions,31
rxbb,hold_slack_ns,0.107081
rxbb,max_delays_ns,8
rxbb,period_ns,8.013
rxbb,power_mw,96.9862
rxbb,setup_slack_ns,1.21953
rxbb,synth_cells,14871
rxbb,timed_endpoints,26050
rxbb,wire_length_um,2.35226e+06
rxbb_eco,bench_symbol_cycles,123.99
rxbb_eco,cell_area_um2,439620
rxbb_eco,core_area_um2,4.29434e+06
rxbb_eco,die_area_um2,4.52601e+06
rxbb_eco,excepted_endpoints,2526
rxbb_eco,exceptions,31
rxbb_eco,hold_slack_ns,0.106813
rxbb_eco,max_delays_ns,8
rxbb_eco,period_ns,8.013
rxbb_eco,power_mw,97.0165
rxbb_eco,setup_slack_ns,1.21953
rxbb_eco,synth_cells,14881
rxbb_eco,timed_endpoints,26109
rxbb_eco,wire_length_um,2.38519e+06
