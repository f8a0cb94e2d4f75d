# clock
create_clock -name clk_fs2 -period 16.026 [get_ports clk]
set_clock_uncertainty -setup 0.481 [get_clocks clk_fs2]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fs2]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# design rules
set_max_fanout 8 [current_design]

# functional mode: the top holds the scan enable low, so every flop loads its data input
# and the clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set narrow_rate [at_mean_arrival clk_fs2]

# samples, controls and configuration from the band below
set_input_delay {*}$narrow_rate -max 3.0 [get_ports {smp_data* ctl_* cfg_*}]
set_input_delay {*}$narrow_rate -min 0.0 [get_ports {smp_data* ctl_* cfg_*}]

# reset, released by the top's synchronizer on this clock
set_input_delay {*}$narrow_rate -max 3.0 [get_ports rst_n]
set_input_delay {*}$narrow_rate -min 0.0 [get_ports rst_n]

# test inputs, static in this mode
set_input_delay {*}$narrow_rate -max 3.0 [get_ports {scan_mode scan_in*}]
set_input_delay {*}$narrow_rate -min 0.0 [get_ports {scan_mode scan_in*}]

# energy, lag and noise to the band below
set_output_delay {*}$narrow_rate -max 3.0 [get_ports eng_*]
set_output_delay {*}$narrow_rate -min 0.0 [get_ports eng_*]

# scan outputs
set_output_delay {*}$narrow_rate -max 3.0 [get_ports scan_out*]
set_output_delay {*}$narrow_rate -min 0.0 [get_ports scan_out*]
