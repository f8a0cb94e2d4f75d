# clock
create_clock -name clk_scan -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# design rules
set_max_fanout 8 [current_design]

# shift: the top holds the scan enable high, so every flop loads its scan input and the
# clock gate stays open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_scan]

# chains from and to the test pads
set_input_delay {*}$shift -max 10.0 [get_ports scan_in*]
set_input_delay {*}$shift -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift -min 0.0 [get_ports scan_out*]

# other inputs, held by the band's flops on the same clock
set_input_delay {*}$shift -max 10.0 [get_ports {smp_data* ctl_* cfg_* rst_n scan_mode}]
set_input_delay {*}$shift -min 0.0 [get_ports {smp_data* ctl_* cfg_* rst_n scan_mode}]

# other outputs
set_output_delay {*}$shift -max 10.0 [get_ports eng_*]
set_output_delay {*}$shift -min 0.0 [get_ports eng_*]
