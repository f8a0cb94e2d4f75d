source [file dirname [info script]]/open_corners.tcl

# one tree for the three clocks on clk. The Liberty fanout limit of 8 holds on clock nets too,
# so leaf clusters stay at 8 and the root gets a buffer distance. A distance under the die's
# width splits the tree into many short levels, which took its latency from 1.0 to 1.7 ns.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -max_skew $::env(CTS_MAX_SKEW)

# port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(SDC)

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# the memory's data pins need about 0.93 ns of hold at the slow corner, so hold is repaired
# with a margin at both corners
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

global_connect
check_supply_pins

# insertion delay and skew at each corner, which the top balances against
estimate_parasitics -placement
set report $::env(STAGE_OUT).clock.rpt
report_clock_latency -digits 3 > $report
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 >> $report
    report_clock_skew -corner $corner -digits 3 >> $report
}
report_corners $::env(STAGE_OUT).timing.rpt

save_stage
