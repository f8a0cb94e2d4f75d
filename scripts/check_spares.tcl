set spare_block [ord::get_db_block]
set spare_dbu [expr {double([$spare_block getDefUnits])}]
set spare_prefix $::env(SPARE_PREFIX)
set spare_misses 0

proc spare_report {name passed text} {
    puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} { incr ::spare_misses }
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::spare_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::spare_dbu}]
}

# members of each cluster by name, and the design's own cells, fill aside
set mix {}
foreach {master count} $::env(SPARE_CELLS) { dict set mix $master $count }
set clusters {}
set logic {}
set own 0
set unplaced {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[regexp "^($spare_prefix\\d+_\\d+)_" [$inst getName] -> key]} {
        dict lappend clusters $key $inst
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$inst getName] }
        continue
    }
    if {[$master getType] ne "CORE_SPACER"} { incr own }
    if {[$master getType] eq "CORE" && [$inst getPlacementStatus] ni {NONE UNPLACED}} { lappend logic $inst }
}

# the mix, cluster by cluster
set totals {}
set wrong {}
set spares 0
dict for {key members} $clusters {
    set found {}
    foreach inst $members {
        set name [[$inst getMaster] getName]
        incr spares
        dict incr totals $name
        if {![string match sg13g2_tie* $name]} { dict incr found $name }
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $mix]} { lappend wrong $key }
}
set by_type [join [lmap {name number} [lsort -stride 2 $totals] { string cat "$number [string map {sg13g2_ ""} $name]" }] ", "]
set text "$spares spare cells in [dict size $clusters] clusters ($by_type), beside $own cells of the design"
if {[llength $wrong]} { append text "; clusters without the full mix: [lrange $wrong 0 4]" }
if {[llength $unplaced]} { append text "; unplaced: [lrange $unplaced 0 4]" }
spare_report spare_count [expr {[dict size $clusters] > 0 && ![llength $wrong] && ![llength $unplaced]}] $text

# every input on a tie cell of its own cluster, every output of a spare gate open, but on the spares
# that an ECO has taken
set used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : {}}]
set taken {}
set loose {}
set crowded {}
dict for {key members} $clusters {
    foreach inst $members {
        if {[$inst getName] in $used} {
            lappend taken [$inst getName]
            continue
        }
        set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$tie} {
                    if {$net eq "NULL" || [llength [$net getITerms]] - 1 > $::env(SPARE_TIE_LOADS)} { lappend crowded [$inst getName] }
                } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    lappend loose [$inst getName]/[[$iterm getMTerm] getName]
                }
                continue
            }
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
            }
            if {$driver eq "" || $driver ni $members || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
set missing [lmap name $used { expr {$name in $taken ? [continue] : $name} }]
spare_report spare_ties [expr {![llength $loose] && ![llength $crowded] && ![llength $missing]}] \
    "[llength $loose] spare pins not tied or not open[expr {[llength $loose] ? ": [lrange $loose 0 3]" : ""}], [llength $crowded] tie cells over $::env(SPARE_TIE_LOADS) loads, [llength $taken] taken by an ECO[expr {[llength $missing] ? ", taken but not found: $missing" : ""}]"

# reach: each cluster at the mean of its cells, and the Manhattan distance from every placed logic
# cell of the design to the nearest one
set centres {}
set widest 0.0
dict for {key members} $clusters {
    set points [lmap inst $members { spare_centre $inst }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    lappend centres [list $key $x $y]
    foreach point $points {
        set widest [expr {max($widest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
}
set farthest 0.0
set worst "none"
foreach inst $logic {
    lassign [spare_centre $inst] x y
    set nearest Inf
    foreach centre $centres {
        lassign $centre key cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set near $key
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set worst "[$inst getName] at ([format %.1f $x], [format %.1f $y]) to cluster $near"
    }
}
spare_report spare_reach [expr {[llength $logic] > 0 && [llength $centres] > 0 && $farthest <= $::env(SPARE_REACH)}] \
    [format "%.1f um at most from %d placed cells to the nearest cluster (bound %s um), %s; cells at most %.1f um from their cluster's centre" \
        $farthest [llength $logic] $::env(SPARE_REACH) $worst $widest]

set spare_misses
