set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# the router may be given more threads than the other steps
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

# Hold is repaired once more on extracted wires, with a margin, and the changed nets are routed
# again. Scan paths between gated branches missed hold at the fast corner by 37 ps in sign-off,
# which reads the minimum RC there, while the repair at global routing had left them 45 ps.
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
check_wiring

save_stage
