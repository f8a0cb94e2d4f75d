name,figure,value
corr_slice,bench_symbol_cycles,124
corr_slice,cell_area_um2,280162
corr_slice,core_area_um2,590634
corr_slice,die_area_um2,604914
corr_slice,excepted_endpoints,0
corr_slice,exceptions,3
corr_slice,hold_slack_ns,0.091462
corr_slice,period_ns,8.013
corr_slice,power_mw,18.16
corr_slice,setup_slack_ns,0.941009
corr_slice,synth_cells,10372
corr_slice,timed_endpoints,17406
corr_slice,wire_length_um,726116
rxbb,bench_symbol_cycles,123.99
rxbb,cell_area_um2,453720
rxbb,core_area_um2,4.29434e+06
rxbb,die_area_um2,4.52601e+06
rxbb,excepted_endpoints,2604
rxbb,exceptions,46
rxbb,hold_slack_ns,0.122516
rxbb,max_delays_ns,8
rxbb,period_ns,8.013
rxbb,power_mw,96.4445
rxbb,setup_slack_ns,0.908699
rxbb,synth_cells,14978
rxbb,timed_endpoints,26154
rxbb,wire_length_um,2.34999e+06
rxbb_eco,bench_symbol_cycles,123.99
rxbb_eco,cell_area_um2,451982
rxbb_eco,core_area_um2,4.29434e+06
rxbb_eco,die_area_um2,4.52601e+06
rxbb_eco,excepted_endpoints,2595
rxbb_eco,exceptions,34
rxbb_eco,hold_slack_ns,0.132875
rxbb_eco,max_delays_ns,8
rxbb_eco,period_ns,8.013
rxbb_eco,power_mw,96.3787
rxbb_eco,setup_slack_ns,0.634175
rxbb_eco,synth_cells,14938
rxbb_eco,timed_endpoints,26151
rxbb_eco,wire_length_um,2.31593e+06
rxbb_eco2,bench_symbol_cycles,123.99
rxbb_eco2,cell_area_um2,451982
rxbb_eco2,core_area_um2,4.29434e+06
rxbb_eco2,die_area_um2,4.52601e+06
rxbb_eco2,excepted_endpoints,2607
rxbb_eco2,exceptions,46
rxbb_eco2,hold_slack_ns,0.132876
rxbb_eco2,max_delays_ns,8
rxbb_eco2,period_ns,8.013
rxbb_eco2,power_mw,96.3791
rxbb_eco2,setup_slack_ns,0.63418
rxbb_eco2,synth_cells,14933
rxbb_eco2,timed_endpoints,26149
rxbb_eco2,wire_length_um,2.31697e+06
