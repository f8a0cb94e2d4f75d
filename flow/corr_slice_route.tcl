set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# four threads, set when the design is opened, so that a route repeats exactly
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

# nets whose routed metal came out over the global route get their diodes now and are routed again
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
}
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
check_routed_wiring

save_stage
