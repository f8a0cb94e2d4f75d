source [file dirname [info script]]/open_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# first placement, for the order of the chains
global_placement -density $::env(PLACE_DENSITY)

# the two scan muxes at the roots of the sample and the system trees
proc mux_named {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no clock mux matches $pattern"
}
set roots [dict create [mux_named *u_smp_scan_mux*] sample [mux_named *u_sys_scan_mux*] system]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# the tree of a clock pin: back through buffers and clock gates to a scan mux
proc tree_of {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[dict exists $::roots $inst]} { return [dict get $::roots $inst] }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_1 $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by tree
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set tree [tree_of [$inst findITerm CLK]]
    if {$tree eq ""} { error "[$inst getName] is clocked from neither scan mux" }
    dict set flops $inst $tree
}

# a flop whose output feeds the data input of one other flop of its tree and nothing else is
# followed by that flop, so that a synchronizer's stages stay next to each other and no chain
# ends on a first stage
set next {}
set previous {}
dict for {inst tree} $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set follower [$load getInst]
    if {$follower eq $inst || [[$load getMTerm] getName] ne "D"} continue
    if {![dict exists $flops $follower] || [dict get $flops $follower] ne $tree} continue
    if {[dict exists $previous $follower]} continue
    dict set next $inst $follower
    dict set previous $follower $inst
}

# strings of flops, each entered at its head; a closed ring is opened anywhere
set strings {sample {} system {}}
set placed {}
dict for {inst tree} $flops {
    if {[dict exists $previous $inst]} continue
    set members {}
    for {set member $inst} {1} {set member [dict get $next $member]} {
        lappend members $member
        dict set placed $member 1
        if {![dict exists $next $member]} break
    }
    dict lappend strings $tree [list {*}[centre $inst] $members]
}
dict for {inst tree} $flops {
    if {[dict exists $placed $inst]} continue
    set members {}
    for {set member $inst} {![dict exists $placed $member]} {set member [dict get $next $member]} {
        lappend members $member
        dict set placed $member 1
    }
    dict lappend strings $tree [list {*}[centre $inst] $members]
}

# serpentine order: columns from west to east, up one and down the next
proc serpentine {entries column_width} {
    if {![llength $entries]} { return {} }
    set west [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]]
    set columns {}
    foreach entry $entries {
        dict lappend columns [expr {int(([lindex $entry 0] - $west) / $column_width)}] $entry
    }
    set ordered {}
    foreach column [lsort -integer [dict keys $columns]] {
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -integer $direction -index 1 [dict get $columns $column]]
    }
    return $ordered
}
set column_width [expr {$::env(SCAN_COLUMN) * $dbu}]

# eight chains of about equal length: the sample flops from west to east, then the system flops,
# cut into eight runs; chain c passes through slice c/2 and, where its run holds system flops,
# a lockup latch after the slice
set chains 8
set sequence {}
foreach tree {sample system} {
    foreach entry [serpentine [dict get $strings $tree] $column_width] {
        foreach member [lindex $entry 2] { lappend sequence [list $member $tree] }
    }
}
set total [llength $sequence]
set runs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    lappend runs [lrange $sequence $first $last]
}

# a run may not cut a string of followers: its head keeps the whole string
for {set chain 1} {$chain < $chains} {incr chain} {
    set run [lindex $runs $chain]
    set moved 0
    while {$moved < [llength $run] && [dict exists $previous [lindex $run $moved 0]]} { incr moved }
    if {$moved} {
        lset runs [expr {$chain - 1}] [concat [lindex $runs [expr {$chain - 1}]] [lrange $run 0 [expr {$moved - 1}]]]
        lset runs $chain [lrange $run $moved end]
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# a tie cell that loses its last load goes
proc release {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net eq "NULL"} return
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# the slices in phase order
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_slice"} { dict set found [$inst getName] $inst }
}
set slices [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
if {[llength $slices] * 2 != $chains} { error "[llength $slices] slices for $chains chains" }

set latch [$db findMaster sg13g2_dllrq_1]
set tie [$db findMaster sg13g2_tiehi]
set and [$db findMaster sg13g2_and2_1]
set scan_mode [[$block findBTerm scan_mode] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
    set slice [lindex $slices [expr {$chain / 2}]]
    set port [expr {$chain % 2}]
    set sample_part {}
    set system_part {}
    foreach entry [lindex $runs $chain] {
        lassign $entry inst tree
        lappend ${tree}_part $inst
    }

    set tail [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $sample_part {
        [$inst findITerm SCD] connect $tail
        set tail [net_of [$inst findITerm Q] "[$inst getName]_scan"]
    }
    set slice_in [$slice findITerm "scan_in\[$port\]"]
    release $slice_in
    $slice_in connect $tail
    set tail [net_of [$slice findITerm "scan_out\[$port\]"] "[$slice getName]_scan_out_$port"]

    # the latch holds the last sample-tree bit through the high phase of that clock, so that the
    # system tree may capture it late or early by up to half a period
    if {[llength $system_part]} {
        set lockup [odb::dbInst_create $block $latch "scan_lockup_$chain"]
        set lockup_tie [odb::dbInst_create $block $tie "scan_lockup_tie_$chain"]
        set high [odb::dbNet_create $block "scan_lockup_high_$chain"]
        [$lockup_tie findITerm L_HI] connect $high
        [$lockup findITerm RESET_B] connect $high
        [$lockup findITerm GATE_N] connect [[$slice findITerm clk] getNet]
        [$lockup findITerm D] connect $tail
        set tail [odb::dbNet_create $block "scan_lockup_out_$chain"]
        [$lockup findITerm Q] connect $tail
        set location [$slice findITerm "scan_out\[$port\]"]
        $lockup setLocation {*}[lrange [$location getAvgXY] 1 2]
        $lockup_tie setLocation {*}[lrange [$location getAvgXY] 1 2]
    }
    foreach inst $system_part {
        [$inst findITerm SCD] connect $tail
        set tail [net_of [$inst findITerm Q] "[$inst getName]_scan"]
    }

    # the tied-off port of the netlist takes the end of the chain through its buffer. The last
    # flop of a chain may have no reset, so the end is gated with scan_mode: outside scan the
    # port then stays at 0, as the source has it, and is never unknown after reset.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $out_net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] has no buffer of its own"
    }
    set end [[$driver getInst] findITerm A]
    release $end
    set gate [odb::dbInst_create $block $and "scan_out_gate_$chain"]
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect $scan_mode
    set tail [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $tail
    $gate setLocation {*}[[$driver getInst] getLocation]
    $end connect $tail
    puts "chain $chain: [llength $sample_part] sample flops, [$slice getName] scan_in\[$port\], [llength $system_part] system flops"
}
global_connect

# placement for timing, now with the chains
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
