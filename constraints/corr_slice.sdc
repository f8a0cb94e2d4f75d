# clocks
create_clock -name clk_fs -period 8.013 [get_ports clk]
create_clock -name clk_fs2 -period 16.026 -add [get_ports clk]
create_clock -name clk_scan -period 40.0 -add [get_ports clk]

# the rate mux and the scan mux at the top pass exactly one of the three to clk, so no path runs
# between them and one tree serves every mode
set_clock_groups -physically_exclusive -group clk_fs -group clk_fs2 -group clk_scan

set_clock_uncertainty -setup 0.241 [get_clocks clk_fs]
set_clock_uncertainty -setup 0.481 [get_clocks clk_fs2]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# design rules
set_max_fanout 8 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# interfaces; scan_en stays free, so that shift paths are timed and repaired too
set band_inputs [get_ports {smp_data* ctl_* cfg_*}]
set reset [get_ports rst_n]
set test_inputs [get_ports {scan_mode scan_en scan_in*}]
set band_outputs [get_ports eng_*]
set test_outputs [get_ports scan_out*]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# full rate
set full_rate [at_mean_arrival clk_fs]
foreach ports [list $band_inputs $reset $test_inputs] {
    set_input_delay {*}$full_rate -max 3.0 $ports
    set_input_delay {*}$full_rate -min 0.0 $ports
}
foreach ports [list $band_outputs $test_outputs] {
    set_output_delay {*}$full_rate -max 3.0 $ports
    set_output_delay {*}$full_rate -min 0.0 $ports
}

# narrow rate
set narrow_rate [at_mean_arrival clk_fs2]
foreach ports [list $band_inputs $reset $test_inputs] {
    set_input_delay {*}$narrow_rate -add_delay -max 3.0 $ports
    set_input_delay {*}$narrow_rate -add_delay -min 0.0 $ports
}
foreach ports [list $band_outputs $test_outputs] {
    set_output_delay {*}$narrow_rate -add_delay -max 3.0 $ports
    set_output_delay {*}$narrow_rate -add_delay -min 0.0 $ports
}

# scan shift
set shift [at_mean_arrival clk_scan]
foreach ports [list $band_inputs $reset $test_inputs] {
    set_input_delay {*}$shift -add_delay -max 10.0 $ports
    set_input_delay {*}$shift -add_delay -min 0.0 $ports
}
foreach ports [list $band_outputs $test_outputs] {
    set_output_delay {*}$shift -add_delay -max 10.0 $ports
    set_output_delay {*}$shift -add_delay -min 0.0 $ports
}
