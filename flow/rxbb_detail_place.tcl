source [file dirname [info script]]/open_design.tcl

# buffers at the ports, then slew, load and fan-out, which also builds the reset and scan
# enable trees, then setup
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_timing -setup -setup_margin 0.0

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

save_stage
