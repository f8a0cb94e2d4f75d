# clocks; both sample clocks run at their ports whatever the rate
create_clock -name clk_fs -period 8.013 [get_ports clk_fs]
create_clock -name clk_fs2 -period 16.026 [get_ports clk_fs2]
create_clock -name clk_sys -period 26.042 [get_ports clk_sys]

set_clock_uncertainty -setup 0.241 [get_clocks clk_fs]
set_clock_uncertainty -setup 0.481 [get_clocks clk_fs2]
set_clock_uncertainty -setup 0.782 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: both scan muxes pass their functional clock, and nothing shifts
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# the tester holds its clock and scan data low outside scan
set_case_analysis 0 [get_ports {clk_scan scan_in*}]

# full rate: the narrow-rate gate of the rate mux is closed, so its or passes clk_fs alone
set narrow_gate [get_pins -of_objects [get_cells u_rate_mux*u_gate_fs2*] -filter "direction == output"]
set_case_analysis 0 [get_pins -of_objects [get_nets -of_objects $narrow_gate] -filter "direction == input"]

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

# ADC, source-synchronous to clk_fs and timed at its pin
set adc [get_ports adc_data*]
set_input_delay -clock clk_fs -max 2.8 $adc
set_input_delay -clock clk_fs -min 0.3 $adc

# MAC streams, from the mean clock arrival
set mac_inputs [get_ports {cmd_data* cmd_valid rx_ready}]
set mac_outputs [get_ports {cmd_ready rx_data* rx_valid}]
set system [at_mean_arrival clk_sys]
set_input_delay {*}$system -max 13.0 $mac_inputs
set_input_delay {*}$system -min 0.0 $mac_inputs
set_output_delay {*}$system -max 11.7 $mac_outputs
set_output_delay {*}$system -min 0.0 $mac_outputs

# the chain ends are gated with scan_mode and stay at 0 in this mode; they keep the scan budget
set chain_ends [get_ports scan_out*]
set_output_delay -clock clk_fs -max 10.0 $chain_ends
set_output_delay -clock clk_fs -min 0.0 $chain_ends

# asynchronous resets, bounded like the crossings
set resets [get_ports {rst_smp_n rst_sys_n}]
set_max_delay 8.0 -from $resets

# Into the synchronizers that sample a reset port as data, the bound counts to the data pin with no
# credit for the clock's latency, so that each takes the reset at the second or third edge after it.
set reset_samplers [get_pins -of_objects [get_cells {u_smp_cross_rst_sync.stage1* u_sys_cross_rst_sync.stage1* \
    u_fifo_wr_rst_sync.stage1* u_memory_rst_sync.stage1*}] -filter "direction == input && name == D"]
set_max_delay 8.0 -ignore_clock_latency -from $resets -to $reset_samplers
set_false_path -hold -from $resets

# crossings between the system and the sample clock, each through a synchronizer or a handshake
# that holds the data, are bounded rather than timed against either clock
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_fs]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fs] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_fs]
set_false_path -hold -from [get_clocks clk_fs] -to [get_clocks clk_sys]

# the rate select, clocked behind the mux, and the other side's enable reach each side's first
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
