set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# the router keeps every wire in place and routes the nets that the edit left open
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

# a rerouted net that breaks an antenna rule gets its diode, and is routed again
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
}
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
check_routed_wiring

save_stage
