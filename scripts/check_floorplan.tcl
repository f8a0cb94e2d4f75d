# targets of the slice floorplan and scan
set target_utilization 0.52
set target_aspect 1.5
set target_die {952.56 635.04}
set target_layers {Metal1 Metal5}
set target_chains 2
set tolerance 0.005

read_db $::env(STAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

# items listed as open in the pending list are printed as OPEN and fail only once they pass,
# since their row must then go
set open_items [expr {[info exists ::env(OPEN_ITEMS)] ? $::env(OPEN_ITEMS) : {}}]

proc report {name passed text} {
    if {$name in $::open_items} {
        puts [format "%-4s %-12s %s" [expr {$passed ? "FAIL" : "OPEN"}] $name \
            [expr {$passed ? "$text; listed as open but met, so its pending row must go" : "$text; listed as open"}]]
        if {$passed} { incr ::failures }
        return
    }
    puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} { incr ::failures }
}

proc um {value} { expr {$value / $::dbu} }

proc area_of {master} { expr {[$master getWidth] / $::dbu * [$master getHeight] / $::dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# starting utilization: the synthesized cells and the macro over the core
set netlist [open $::env(SYNTH_NETLIST)]
set synthesized 0.0
set counted 0
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> name] && [set master [$db findMaster $name]] ne "NULL"} {
        set synthesized [expr {$synthesized + [area_of $master]}]
        incr counted
    }
}
close $netlist
set start [expr {$synthesized / $core_area}]
report utilization [expr {$counted > 0 && abs($start - $target_utilization) <= $tolerance}] \
    [format "%.1f%% of a %.0f um2 core by %d synthesized cells and macros (target %.0f%%)" \
        [expr {100 * $start}] $core_area $counted [expr {100 * $target_utilization}]]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
report aspect [expr {abs($aspect - $target_aspect) <= $tolerance * $target_aspect
                     && abs($core_aspect - $target_aspect) <= 2 * $tolerance * $target_aspect
                     && abs($::env(ASPECT) - $target_aspect) < 1e-9}] \
    [format "die %.2f x %.2f um (%.3f), core %.3f, setting %s, target %.3f" \
        [um [$die dx]] [um [$die dy]] $aspect $core_aspect $::env(ASPECT) $target_aspect]

report outline [expr {abs([um [$die dx]] - [lindex $target_die 0]) < 0.005 && abs([um [$die dy]] - [lindex $target_die 1]) < 0.005}] \
    [format "die %.2f x %.2f um, frozen outline %.2f x %.2f um" [um [$die dx]] [um [$die dy]] {*}$target_die]

# macros: inside the core, against its north edge, pins facing south, apart from each other
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
report macro_count [expr {[llength $macros] == 1}] "[llength $macros] macro(s)"
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
    report macro_place [expr {$inside && $fixed && [$box yMax] == [$core yMax]}] \
        [format "%s at (%.2f, %.2f) to (%.2f, %.2f), %s, core top %.2f" $name \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
            [$macro getPlacementStatus] [um [$core yMax]]]

    set south 0
    set other 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] == [$box yMin]} { incr south } else { incr other }
    }
    report macro_pins [expr {[$macro getOrient] eq "R0" && $south > 0 && $other == 0}] \
        "$name turned [$macro getOrient], $south signal pins on its south edge, $other elsewhere"

    foreach another $macros {
        if {$another ne $macro && [[$another getBBox] overlaps $box]} {
            report macro_overlap 0 "$name overlaps [$another getName]"
        }
    }
}

# halo: no row and no cell within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [lindex $keepout 2] && [$rbox xMax] > [lindex $keepout 0]
            && [$rbox yMin] < [lindex $keepout 3] && [$rbox yMax] > [lindex $keepout 1]} {
            lappend intruders [$row getName]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cbox [$inst getBBox]
        if {[$cbox xMin] < [lindex $keepout 2] && [$cbox xMax] > [lindex $keepout 0]
            && [$cbox yMin] < [lindex $keepout 3] && [$cbox yMax] > [lindex $keepout 1]} {
            lappend intruders [$inst getName]
        }
    }
}
report halo [expr {$halo > 0 && [llength $intruders] == 0}] \
    "$::env(MACRO_HALO) um round each macro, [llength $intruders] rows or cells inside[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# pins: every signal and clock pin placed on the south edge, on a routing layer of the range
set low [[[$db getTech] findLayer [lindex $target_layers 0]] getRoutingLevel]
set high [[[$db getTech] findLayer [lindex $target_layers 1]] getRoutingLevel]
set astray {}
set count 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    incr count
    set pins [$port getBPins]
    if {![llength $pins]} { lappend astray [$port getName]; continue }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {[$shape yMin] != [$die yMin] || $level < $low || $level > $high
                || [$pin getPlacementStatus] ni {PLACED FIRM LOCKED}} {
                lappend astray [$port getName]
            }
        }
    }
}
report pins [expr {$count > 0 && [llength $astray] == 0 && $::env(PIN_EDGES) eq "bottom"}] \
    "$count signal and clock pins, [llength [lsort -unique $astray]] off the south edge or its layers[expr {[llength $astray] ? ": [lrange [lsort -unique $astray] 0 4]" : ""}]"

# pins and outline exactly as the pin table gives them
source [file dirname [info script]]/../flow/pin_table.tcl
set faults [pin_table_faults $block [read_pin_table $::env(PIN_TABLE)]]
report pin_table [expr {![llength $faults]}] \
    "[llength $faults] differences from $::env(PIN_TABLE)[expr {[llength $faults] ? ": [join [lrange $faults 0 2] {, }]" : ""}]"

# routing layers for signals
set levels [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
report layers [expr {$levels eq [list $low $high]}] \
    "signals on routing levels [join $levels { to }], target [join $target_layers { to }]"

# scan chains: from each scan_in through scan flops to its scan_out; buffers and inverters are
# passed over, and the inversions counted
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return [list [[$inst findITerm X] getNet] 0] }
    if {[string match sg13g2_inv_* $master]} { return [list [[$inst findITerm Y] getNet] 1] }
    return {}
}

proc next_stops {net inverted} {
    set stops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set through [repeater_output $inst]
        if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend stops [list flop $inst $inverted]
        } elseif {[llength $through]} {
            lappend stops {*}[next_stops [lindex $through 0] [expr {$inverted ^ [lindex $through 1]}]]
        }
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { lappend stops [list port $port $inverted] }
    }
    return $stops
}

set scan_flops [lmap inst [$block getInsts] {
    expr {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
# spare flops stay out of the chains, and are checked with the other spares
set plain_flops [lmap inst [$block getInsts] {
    expr {[string match sg13g2_dfrbp* [[$inst getMaster] getName]] && ![string match $::env(SPARE_PREFIX)* [$inst getName]]
          ? $inst : [continue]}
}]
set chained 0
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set problem ""
    while {1} {
        set stops [next_stops $net 0]
        if {[llength $stops] != 1} {
            set problem [expr {[llength $stops] ? "branches into [llength $stops] after $length flops" : "stops after $length flops"}]
            break
        }
        lassign [lindex $stops 0] kind stop inverted
        if {$inverted} { set problem "inverts after $length flops"; break }
        if {$kind eq "port"} {
            if {[$stop getName] ne "scan_out\[$chain\]"} { set problem "ends at [$stop getName]" }
            break
        }
        if {[info exists seen($stop)]} { set problem "loops at [$stop getName]"; break }
        set seen($stop) $chain
        incr length
        set net [[$stop findITerm Q] getNet]
    }
    report chain_$chain [expr {$problem eq "" && $length > 0}] \
        "scan_in\[$chain\] to scan_out\[$chain\] through $length flops[expr {$problem ne "" ? ", $problem" : ""}]"
    incr chained $length
    incr chains
}
report chains [expr {$chains == $target_chains && $chained == [llength $scan_flops] && ![llength $plain_flops]}] \
    "$chains chains hold $chained of [llength $scan_flops] scan flops, [llength $plain_flops] flops without scan"

# scan enable: the shift enable of every flop and clock gate from scan_en, through a tree of
# buffers and inverters, never inverted
proc enable_tree {net inverted} {
    set reached 0
    set loads 0
    set widest 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set through [repeater_output [$iterm getInst]]
        if {[llength $through]} {
            lassign [enable_tree [lindex $through 0] [expr {$inverted ^ [lindex $through 1]}]] more wide
            incr reached $more
            set widest [expr {max($widest, $wide)}]
        } elseif {[[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
            incr reached
        }
    }
    list $reached [expr {max($widest, $loads)}]
}
set enables [llength [lmap inst [$block getInsts] { expr {[$inst findITerm SCE] ne "NULL" ? $inst : [continue]} }]]
lassign [enable_tree [[$block findBTerm scan_en] getNet] 0] enabled widest
report scan_enable [expr {$enabled == $enables && $widest <= 8}] \
    "scan_en reaches $enabled of $enables shift enables, at most $widest loads a net"

incr failures [source [file join [file dirname [info script]] check_spares.tcl]]

if {$failures} {
    puts "$failures item(s) missed"
    exit 1
}
puts "all items met"
