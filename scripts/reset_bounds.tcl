# The 8 ns bounds from each reset port into the synchronizers that sample it, which the FIFO's
# reset order relies on, in one mode at one corner of a sign-off run: its own layout,
# parasitics and Liberty views.
foreach lib $::env(BOUNDS_LIBS) { read_liberty $lib }
read_db $::env(BOUNDS_ODB)
read_spef $::env(BOUNDS_SPEF)
read_sdc $::env(BOUNDS_SDC)
set ::clock_tree_built 1

set bounds {
    rst_smp_n u_sys_cross_rst_sync.stage1*
    rst_sys_n u_smp_cross_rst_sync.stage1*
    rst_smp_n u_fifo_wr_rst_sync.stage1*
    rst_sys_n u_fifo_wr_rst_sync.stage1*
    rst_smp_n u_memory_rst_sync.stage1*
}
foreach {port register} $bounds {
    set pins [get_pins -of_objects [get_cells $register] -filter "name == D"]
    if {[llength $pins] != 1} { error "$register: [llength $pins] data pins" }
    set paths [find_timing_paths -from [get_ports $port] -to $pins -path_delay max]
    if {![llength $paths]} { error "no timed path from $port to $register" }
    set path [lindex $paths 0]
    puts [format "bound %s %s %s %s arrival %.3f required %.3f slack %.3f" $::env(BOUNDS_MODE) $::env(BOUNDS_CORNER) \
        $port [get_full_name [lindex $pins 0]] [expr {[$path data_arrival_time] * 1e9}] [expr {[$path data_required_time] * 1e9}] \
        [expr {[$path slack] * 1e9}]]
}
