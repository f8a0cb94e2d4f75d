set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# routing capacity by layer: Metal2 kept light, since crowding it slows detailed routing most,
# and Metal1 left to the rails and cell pins
set_global_routing_layer_adjustment Metal1 $::env(METAL1_ADJUSTMENT)
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(UPPER_ADJUSTMENT)

global_route -verbose -congestion_report_file $::env(STAGE_OUT).congestion.rpt

# repair on routed wires, then route what changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# antennas, with the diodes placed and routed at once
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_corners $::env(STAGE_OUT).timing.rpt

save_stage
