set_thread_count 4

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

# before the clock tree the scan mux drives every sample-domain flop itself, and its delay would
# swallow the clock in simulation. its load is then cut to the flops that the simulation keeps,
# which stand in for the root of the tree
set sample_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins u_smp_scan_mux.u_cell/X]]]]
set sinks [llength [$sample_net getITerms]]
puts "sample clock net [$sample_net getName]: $sinks pins"
if {$sinks > 16} {
    foreach iterm [$sample_net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} { continue }
        if {![string match u_cfg_transfer.copy_rate* $name] && ![string match u_rate_rst_sync.* $name]} {
            $iterm disconnect
        }
    }
    puts "sample clock net cut to [expr {[llength [$sample_net getITerms]] - 1}] loads, no clock tree yet"
}

# routed wires where the top has them, else estimates from the placement
if {$::env(SWITCH_SPEF) ne ""} {
    read_spef $::env(SWITCH_SPEF)
    puts "parasitics: $::env(SWITCH_SPEF)"
} else {
    source $::env(SWITCH_RC)
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
}

# delays and netlist
foreach corner {slow typ fast} {
    write_sdf -corner $corner -digits 4 {*}$::env(SWITCH_SDF_OPTIONS) $::env(SWITCH_OUT)/rxbb_$corner.sdf
}
write_verilog $::env(SWITCH_OUT)/rxbb.v
report_net -digits 4 [get_nets -of_objects [get_pins u_smp_scan_mux.u_cell/A0]]
