set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# The fill of the start stays as it is: a metal-only change neither takes out nor adds a cell.
check_supply_pins
check_placement -verbose

# the router's own check of the finished layout
drt::check_drc -output_file $::env(STAGE_OUT).drc.rpt
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
check_routed_wiring

# the database and DEF go out before extraction, which drops the router's patches
save_stage
write_verilog $::env(STAGE_OUT).v

# timing on extracted wires, area and limits
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_corners $::env(STAGE_OUT).timing.rpt
report_design_area > $::env(STAGE_OUT).area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_OUT).limits.rpt
