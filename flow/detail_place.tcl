source [file dirname [info script]]/open_design.tcl

set block [ord::get_db_block]

# buffers at the ports, then slew, load and fan-out, which also builds the scan enable tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# spare cells for metal-only changes, placed before the clock tree and legalized with the rest
source [file dirname [info script]]/spare_cells.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

save_stage
