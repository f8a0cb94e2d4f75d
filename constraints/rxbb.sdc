# clocks
create_clock -name clk_fs -period 8.013 [get_ports clk_fs]
create_clock -name clk_fs2 -period 16.026 [get_ports clk_fs2]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
create_clock -name clk_sys -period 26.042 [get_ports clk_sys]

# the rate mux and the sample scan mux pass exactly one of clk_fs, clk_fs2 and clk_scan, and the
# system scan mux one of clk_sys and clk_scan, so that one tree serves all modes behind each mux;
# the sign-off constraints of each mode time the clocks that really meet
set_clock_groups -physically_exclusive -group clk_fs -group clk_fs2 -group clk_scan
set_clock_groups -physically_exclusive -group clk_sys -group clk_scan

set_clock_uncertainty -setup 0.241 [get_clocks clk_fs]
set_clock_uncertainty -setup 0.481 [get_clocks clk_fs2]
set_clock_uncertainty -setup 0.782 [get_clocks clk_sys]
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
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ADC, source-synchronous to the selected word clock and timed at its pin
set adc [get_ports adc_data*]
set_input_delay -clock clk_fs -max 2.8 $adc
set_input_delay -clock clk_fs -min 0.3 $adc
set_input_delay -clock clk_fs2 -add_delay -max 5.6 $adc
set_input_delay -clock clk_fs2 -add_delay -min 0.3 $adc

# MAC streams, from the mean clock arrival
set mac_inputs [get_ports {cmd_data* cmd_valid rx_ready}]
set mac_outputs [get_ports {cmd_ready rx_data* rx_valid}]
set system [at_mean_arrival clk_sys]
set_input_delay {*}$system -max 13.0 $mac_inputs
set_input_delay {*}$system -min 0.0 $mac_inputs
set_output_delay {*}$system -max 11.7 $mac_outputs
set_output_delay {*}$system -min 0.0 $mac_outputs

# scan; the enables stay free here so that shift paths are built and repaired with the rest
set shift [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$shift -max 10.0 $scan_inputs
set_input_delay {*}$shift -min 0.0 $scan_inputs
set_output_delay {*}$shift -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift -min 0.0 [get_ports scan_out*]

# in shift the tester also drives and reads the functional ports on clk_scan, whose registers
# then lie on two trees of unlike latency, so hold on these ports is repaired here too
set functional_inputs [get_ports {adc_data* cmd_data* cmd_valid rx_ready}]
set_input_delay {*}$shift -add_delay -max 10.0 $functional_inputs
set_input_delay {*}$shift -add_delay -min 0.0 $functional_inputs
set_output_delay {*}$shift -add_delay -max 10.0 $mac_outputs
set_output_delay {*}$shift -add_delay -min 0.0 $mac_outputs

# Asynchronous resets, bounded like the crossings. Each port also samples as data in the other
# domain's crossing-reset synchronizer, and the timer counts that endpoint as constrained only with
# a clock on the port: the input delay gives one, and the bound ignores its latency, as in the mode
# constraints where the ports carry none.
set resets [get_ports {rst_smp_n rst_sys_n}]
set_input_delay 0.0 -clock clk_sys [get_ports rst_sys_n]
set_input_delay 0.0 -clock clk_fs [get_ports rst_smp_n]
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# crossings between the system clock and the sample clocks, each through a synchronizer or a
# handshake that holds the data, are bounded rather than timed against either clock
set sample [get_clocks {clk_fs clk_fs2}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_sys] -to $sample
set_max_delay 8.0 -ignore_clock_latency -from $sample -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_sys] -to $sample
set_false_path -hold -from $sample -to [get_clocks clk_sys]

# the rate select is clocked behind the mux and reaches each side's synchronizer asynchronously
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
