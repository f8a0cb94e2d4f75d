source [file dirname [info script]]/open_corners.tcl

# The sample tree starts at the root buffer behind the scan mux at the ADC corner and reaches
# the band, the memories and the four slice clock pins, whose models carry the slice's own tree
# as clock tree path delays. The system tree starts at its scan mux at the east end. Leaf
# clusters stay at 8 for the Liberty fanout limit, which holds on clock nets too.
#
# The rate mux's synchronizers sit on clk_fs and clk_fs2 ahead of the mux and keep their short
# clock wires beside the pins, so only the nets behind the scan muxes and the clk_scan net get a
# tree. The trees behind the clock gates are built first and the root trees after them, because
# the tree builder then balances each gate by the tree that it already drives; built in one pass,
# the gated branches were left unbalanced and the sample domain spread over 1.4 ns at the
# slow corner.
set block [ord::get_db_block]
proc gated_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $nets
}
set roots [list [[[$block findBTerm clk_scan] getNet] getName]]
set gated {}
foreach driver {smp_clock_root u_sys_scan_mux.u_cell} {
    set nets [gated_nets [[[$block findInst $driver] findITerm X] getNet]]
    lappend roots [lindex $nets 0]
    lappend gated {*}[lrange $nets 1 end]
}
puts "trees on [llength $roots] root nets and [llength $gated] gated nets"

estimate_parasitics -placement
foreach nets [list $gated $roots] {
    clock_tree_synthesis -clk_nets $nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
}

# In shift the system tree is much shorter than the sample tree, and its registers came 1.45 ns
# before the mean arrival that the port budgets count from, over the 1.2 ns allowed at 25 MHz.
# Delay cells on the clk_scan branch into the system tree's scan mux, which only shift uses, make
# up most of that.
set dbu [$block getDefUnits]
lassign [[[$block findInst u_sys_scan_mux.u_cell] findITerm A1] getAvgXY] found x y
for {set cell 0} {$cell < $::env(SCAN_BRANCH_CELLS)} {incr cell} {
    set delay [insert_buffer -buffer_cell $::env(SCAN_BRANCH_CELL) -load_pins [get_pins u_sys_scan_mux.u_cell/A1] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_branch_delay -net_name scan_branch]
    set_dont_touch $delay
}

# port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(SDC)

# Hold waits for the repair on global routes, after setup there. Repaired here on placement
# estimates, it put a 0.74 ns delay cell on a word counter bit, ahead of the inverter that feeds
# both the sample buffer's address and the sequencer's block-end compare, and that path was the
# top's worst in release 1.2.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

global_connect
check_supply_pins

estimate_parasitics -placement
report_corners $::env(STAGE_OUT).timing.rpt

save_stage
