set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# plain fill, since the decap cells break Metal1 spacing beside routed wires
filler_placement $::env(FILL_CELLS)
global_connect
check_supply_pins
check_placement -verbose

# the router's own check and the antenna check of the finished layout, both of which must be clean
drt::check_drc -output_file $::env(STAGE_OUT).drc.rpt
if {[file size $::env(STAGE_OUT).drc.rpt] > 0} { error "design rule violations, see $::env(STAGE_OUT).drc.rpt" }
if {[check_antennas -report_file $::env(STAGE_OUT).antenna.rpt] > 0} {
    error "antenna violations, see $::env(STAGE_OUT).antenna.rpt"
}

# the database and DEF go out before extraction, which drops the router's patches
save_stage
write_verilog $::env(STAGE_OUT).v

# timing on extracted wires, clock latency and skew, area
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_corners $::env(STAGE_OUT).timing.rpt

set report $::env(STAGE_OUT).clock.rpt
report_clock_latency -digits 3 > $report
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 >> $report
    report_clock_skew -corner $corner -digits 3 >> $report
}
report_design_area > $::env(STAGE_OUT).area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_OUT).limits.rpt
