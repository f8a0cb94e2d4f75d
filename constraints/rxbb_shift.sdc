# clocks; clk_scan reaches every scan flop through both scan muxes, while the sample clocks keep
# running at the rate mux, whose synchronizers stay out of the chains
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
create_clock -name clk_fs -period 8.013 [get_ports clk_fs]
create_clock -name clk_fs2 -period 16.026 [get_ports clk_fs2]

set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -setup 0.241 [get_clocks clk_fs]
set_clock_uncertainty -setup 0.481 [get_clocks clk_fs2]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift: both scan muxes pass clk_scan, and every chain shifts
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# the MAC's clock stops at the system scan mux
set_case_analysis 0 [get_ports clk_sys]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# design rules
set_max_fanout 8 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains from and to the test pads
set shift [at_mean_arrival clk_scan]
set_input_delay {*}$shift -max 10.0 [get_ports scan_in*]
set_input_delay {*}$shift -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift -min 0.0 [get_ports scan_out*]

# the tester drives and reads the functional ports on its own clock, as it does the scan pins
set functional_inputs [get_ports {adc_data* cmd_data* cmd_valid rx_ready}]
set functional_outputs [get_ports {cmd_ready rx_data* rx_valid}]
set_input_delay {*}$shift -max 10.0 $functional_inputs
set_input_delay {*}$shift -min 0.0 $functional_inputs
set_output_delay {*}$shift -max 10.0 $functional_outputs
set_output_delay {*}$shift -min 0.0 $functional_outputs

# asynchronous resets, which scan mode takes past the synchronizers to every flop, bounded like
# the crossings
set resets [get_ports {rst_smp_n rst_sys_n}]
set_max_delay 8.0 -from $resets

# Into the synchronizers that sample a reset port as data, the bound counts to the data pin with no
# credit for the clock's latency, so that each takes the reset at the second or third edge after it.
set reset_samplers [get_pins -of_objects [get_cells {u_smp_cross_rst_sync.stage1* u_sys_cross_rst_sync.stage1* \
    u_fifo_wr_rst_sync.stage1* u_memory_rst_sync.stage1*}] -filter "direction == input && name == D"]
set_max_delay 8.0 -ignore_clock_latency -from $resets -to $reset_samplers
set_false_path -hold -from $resets

# the rate select, clocked by clk_scan here, and the other side's enable reach each side's first
# synchronizer stage asynchronously
# The rate mux proof (make rate-mux-proof) shows that either value sampled is safe.
set rate_sync [get_pins -of_objects [get_cells u_rate_mux*stage1*] -filter "direction == input && name == D"]
set_max_delay 8.0 -ignore_clock_latency -to $rate_sync
set_false_path -hold -to $rate_sync

# Each side's second stage reads its want too, so the select and the other side's stages reach it
# as they reach the first stage, with the same bound and no hold check. Paths from the side's own
# stages keep both checks. The rate mux proof (make rate-mux-proof) shows that either value sampled is safe.
set fs_second [get_pins -of_objects [get_cells u_rate_mux*fs_stage2*] -filter "direction == input && name == D"]
set fs_other [get_pins -of_objects [get_cells {u_cfg_transfer*copy_rate* u_rate_mux*fs2_stage*}] -filter "name == CLK"]
set_max_delay 8.0 -ignore_clock_latency -from $fs_other -to $fs_second
set_false_path -hold -from $fs_other -to $fs_second
set fs2_second [get_pins -of_objects [get_cells u_rate_mux*fs2_stage2*] -filter "direction == input && name == D"]
set fs2_other [get_pins -of_objects [get_cells {u_cfg_transfer*copy_rate* u_rate_mux*fs_stage*}] -filter "name == CLK"]
set_max_delay 8.0 -ignore_clock_latency -from $fs2_other -to $fs2_second
set_false_path -hold -from $fs2_other -to $fs2_second
