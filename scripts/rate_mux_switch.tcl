set_thread_count 3

# one scene a corner
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach view $::env(SWITCH_[string toupper $corner]_LIBS) { read_liberty -corner $corner $view }
}
foreach view $::env(SWITCH_LEFS) { read_lef $view }
read_db $::env(SWITCH_DB)
read_sdc $::env(SWITCH_SDC)

# pulse widths want the cells' own delays, so the derates for on-chip variation are taken off
unset_timing_derate
set_propagated_clock [all_clocks]

read_spef $::env(SWITCH_SPEF)
puts "parasitics: $::env(SWITCH_SPEF)"

# delays and netlist of the whole top
foreach corner {slow typ fast} {
    write_sdf -corner $corner -digits 4 {*}$::env(SWITCH_SDF_OPTIONS) $::env(SWITCH_OUT)/rxbb_$corner.sdf
}
write_verilog $::env(SWITCH_OUT)/rxbb.v

# loads of the rate mux output and of the tree root
report_net -digits 4 [get_nets -of_objects [get_pins u_smp_scan_mux.u_cell/A0]]
report_net -digits 4 [get_nets -of_objects [get_pins u_smp_scan_mux.u_cell/X]]
