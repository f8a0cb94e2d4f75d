set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# four threads, set when the design is opened, so that a route repeats exactly
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
check_wiring

save_stage
