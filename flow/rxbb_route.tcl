set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# the router may be given more threads than the other steps
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

# Hold is repaired once more on extracted wires, with a margin, and the changed nets are routed
# again. Scan paths between gated branches missed hold at the fast corner by 37 ps in sign-off,
# which reads the minimum RC there, while the repair at global routing had left them 45 ps.
repair_after_route $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(RCX_RULES)

# nets that the repair rebuilt, or whose routed metal came out over the global route, get their
# diodes now and are routed again
if {[check_antennas]} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
}
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
check_routed_wiring

save_stage
