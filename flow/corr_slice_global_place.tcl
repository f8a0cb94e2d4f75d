source [file dirname [info script]]/open_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# first placement, around the pins of the table
global_placement -skip_io -density $::env(PLACE_DENSITY)

# two chains by location: the west half of the flops from scan_in[0] to scan_out[0], the east
# half from scan_in[1] to scan_out[1], each running up and down columns so that it starts and
# ends at the south edge
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} continue
        set driver [[lindex [$net getITerms] 0] getInst]
        remove_unloaded $driver
    }
}

set buffer [$db findMaster sg13g2_buf_1]
for {set chain 0} {$chain < 2} {incr chain} {
    set members [lindex $halves $chain]
    set west [tcl::mathfunc::min {*}[lmap flop $members { lindex $flop 1 }]]
    set east [tcl::mathfunc::max {*}[lmap flop $members { lindex $flop 1 }]]
    set columns [expr {2 * max(1, int(ceil(($east - $west) / ($::env(SCAN_COLUMN) * $dbu * 2.0))))}]
    set width [expr {($east - $west + 1.0) / $columns}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set inside {}
        foreach flop $members {
            if {int(([lindex $flop 1] - $west) / $width) == $column} { lappend inside $flop }
        }
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -integer $direction -index 2 [lsort -integer $direction -index 1 $inside]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $ordered {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # the tied-off output of the netlist gives way to the end of the chain
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_unloaded $driver
        }
    }
    set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$tail findITerm A] connect $previous
    [$tail findITerm X] connect $port_net
    puts "chain $chain: [llength $ordered] flops in $columns columns"
}
global_connect

# the placement for timing, now that the chains are stitched
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# no endpoint may be left untimed
estimate_parasitics -placement
set report $::env(STAGE_OUT).unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} { error "unconstrained endpoints, see $report" }

save_stage
write_verilog $::env(STAGE_OUT).v

# a copy without the scan outputs, which the source ties off, for the equivalence check
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog $::env(EQUIVALENCE_NETLIST)
