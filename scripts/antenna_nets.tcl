read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set top [$block getName]

# cells by tile of 20 um, so that each gate is found among a few, and macros apart
set tile [expr {20 * $dbu}]
set tiles [dict create]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst }
    if {[$master isFiller] || [$master isBlock]} continue
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $tile}]} {$i <= [$box xMax] / $tile} {incr i} {
        for {set j [expr {[$box yMin] / $tile}]} {$j <= [$box yMax] / $tile} {incr j} {
            dict lappend tiles $i,$j $inst
        }
    }
}

proc inside {inst x y} {
    set box [$inst getBBox]
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# metal area of a net by layer, in um2, from its routed shapes
proc metal_areas {net} {
    set areas [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $areas }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        dict incr areas [[$shape getTechLayer] getName] [expr {[$shape getDX] * [$shape getDY]}]
    }
    set scale [expr {double($::dbu) * $::dbu}]
    dict map {layer area} $areas { format %.1f [expr {$area / $scale}] }
}

set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set diode sg13g2_antennanp

# metal area up to the given layers over the gate area of the net's loads
proc net_ratio {net layers} {
    if {[dict exists $::ratios $net $layers]} { return [dict get $::ratios $net $layers] }
    set gate 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set model [[$iterm getMTerm] getDefaultAntennaModel]
        if {$model eq "NULL"} continue
        foreach entry [$model getGateArea] { set gate [expr {$gate + [lindex $entry 0]}] }
    }
    set metal 0.0
    dict for {layer area} [metal_areas $net] {
        if {$layer in $layers} { set metal [expr {$metal + $area}] }
    }
    set ratio [expr {$gate > 0 ? $metal / $gate : 0}]
    dict set ::ratios $net $layers $ratio
    return $ratio
}
set ratios [dict create]

set source [open $::env(ANTENNA_TABLE)]
gets $source
set rows [split [string trim [read $source]] \n]
close $source

set sink [open $::env(ANTENNA_NETS) w]
puts $sink [join {x y first_rule reported estimate instance master pin net driver sinks diodes macros wire_um metal_um2} \t]
set found 0
foreach row $rows {
    lassign [split $row \t] cell x y gates rule layers ratios has_diode
    if {$cell ne $top} continue
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]

    # Of the inputs of the cell that holds the gate, the one whose net comes nearest to the
    # reported ratio, from its metal up to the first failing layer over the gate area of its loads.
    # The deck's ratio counts each layer with the net as it stands at that layer, so the two can
    # differ where loads join only through higher metal.
    set reported [lindex [regexp -inline {[0-9.]+$} [lindex [split $ratios ,] 0]] 0]
    set layer [string range $rule [expr {[string first _ $rule] + 1}] end]
    set below [lrange $::metals 0 [lsearch $::metals $layer]]
    set candidates {}
    set key [expr {$px / $tile}],[expr {$py / $tile}]
    foreach inst [expr {[dict exists $tiles $key] ? [dict get $tiles $key] : {}}] {
        if {[inside $inst $px $py]} { lappend candidates {*}[$inst getITerms] }
    }

    # a gate inside a macro lies near the input pin that reaches it
    if {![llength $candidates]} {
        foreach inst $macros {
            if {![inside $inst $px $py]} continue
            foreach iterm [$inst getITerms] {
                lassign [$iterm getAvgXY] ok ix iy
                if {$ok && abs($ix - $px) + abs($iy - $py) < 50 * $dbu} { lappend candidates $iterm }
            }
        }
    }

    set best {}
    set distance inf
    foreach iterm $candidates {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set ratio [net_ratio $net $below]
        if {$ratio <= 0 || $reported eq "" || $reported <= 0} continue
        set d [expr {abs(log($ratio / $reported))}]

        # a net that disagrees with the deck on its diode, or has no metal on the failing layer,
        # is taken only where no other fits
        set diodes [llength [lsearch -all [lmap load [$net getITerms] { [[$load getInst] getMaster] getName }] $::diode]]
        if {$has_diode ne "" && ($diodes > 0) != $has_diode} { set d [expr {$d + 10}] }
        if {![dict exists [metal_areas $net] $layer]} { set d [expr {$d + 5}] }
        if {$d < $distance} {
            set distance $d
            set best $iterm
            set estimate $ratio
        }
    }
    if {$best eq ""} {
        puts $sink [join [list $x $y $rule $reported - - - - - - - - - - -] \t]
        continue
    }
    incr found

    # what else is on the net: driver, loads, diodes and slice pins
    set net [$best getNet]
    set driver -
    set sinks 0
    set diodes 0
    set macro_pins [dict create]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $::diode} {
            incr diodes
        } elseif {[$master isBlock]} {
            dict incr macro_pins [$master getName]
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        } elseif {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        } elseif {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver "port [$bterm getName]" }
    }
    set length [format %.0f [expr {[$net getWire] eq "NULL" ? 0 : double([[$net getWire] getLength]) / $dbu}]]
    set areas [metal_areas $net]
    puts $sink [join [list $x $y $rule $reported [format %.1f $estimate] [[$best getInst] getName] [[[$best getInst] getMaster] getName] \
        [[$best getMTerm] getName] [$net getName] $driver $sinks $diodes [join [dict keys $macro_pins] ,] $length \
        [join [lmap {layer area} $areas { string cat $layer=$area }] " "]] \t]
}
close $sink
puts "$found of [llength $rows] violations located in $top, written to $::env(ANTENNA_NETS)"
