source [file dirname [info script]]/open_design.tcl

# buffers at the ports, then slew, load and fan-out, which also builds the reset and scan
# enable trees, then setup
estimate_parasitics -placement
buffer_ports -inputs -outputs

# every port but the clocks keeps its own buffer through the later repairs, which otherwise hang
# logic straight on a port net
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getName] in {clk_fs clk_fs2 clk_scan clk_sys}} continue
    [$port getNet] setDoNotTouch 1
}
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_timing -setup -setup_margin 0.0

# spare cells for metal-only changes, placed after the ties fan out and before the clock tree,
# and legalized with the rest
source [file dirname [info script]]/spare_cells.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

save_stage
