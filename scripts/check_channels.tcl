set def_file $::env(CHECK_DEF)
set slice_master corr_slice
set buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set slice_count 4
set buffer_count 4
set channel_max 40.0
set edge_reach 30.0
set corner_reach 250.0
set signal_top_layer TopMetal1

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set tech [[ord::get_db] getTech]
set misses 0

proc report {ok item text} {
    global misses
    if {$ok} {
        puts "ok    $item: $text"
    } else {
        puts "MISS  $item: $text"
        incr misses
    }
}

proc um {value} { expr {$value / $::dbu} }

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# which side of an instance its signal pins lie on, from their mean position
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        incr count
    }
    if {!$count} { return none }
    set dx [expr {$sum_x / $count - ($x0 + $x1) / 2}]
    set dy [expr {$sum_y / $count - ($y0 + $y1) / 2}]
    if {abs($dy) >= abs($dx)} {
        return [expr {$dy > 0 ? "north" : "south"}]
    }
    return [expr {$dx > 0 ? "east" : "west"}]
}

proc ports {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend found $bterm }
    }
    return $found
}

proc port_box {bterm} {
    set box [$bterm getBBox]
    if {$box eq "" || ([$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0)} { return {} }
    box_um $box
}

proc top_instances {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

puts [format "die %.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

# slices
set slices [top_instances $slice_master]
report [expr {[llength $slices] == $slice_count}] slices "[llength $slices] instances of $slice_master"
set placed {}
foreach inst $slices {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        report 0 slice/[$inst getName] "not placed"
        continue
    }
    lappend placed [list [um [[$inst getBBox] xMin]] $inst]
}
set order {}
foreach entry [lsort -real -index 0 $placed] { lappend order [[lindex $entry 1] getName] }
set wanted {}
for {set s 0} {$s < $slice_count} {incr s} { lappend wanted u_slice$s }
report [expr {$order eq $wanted}] slice_order "west to east: $order"

set rows [lsort -unique -real [lmap entry $placed { um [[[lindex $entry 1] getBBox] yMin] }]]
report [expr {[llength $rows] == 1}] slice_row "bottom edges at $rows um"

foreach entry $placed {
    set inst [lindex $entry 1]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set gap [expr {$die_y1 - $y1}]
    report [expr {$gap <= $edge_reach}] north/[$inst getName] [format "%.2f um below the north edge" $gap]
    set side [pin_side $inst]
    report [expr {$side eq "south"}] slice_pins/[$inst getName] "pins face $side ([$inst getOrient])"
}

set sorted [lmap entry [lsort -real -index 0 $placed] { lindex $entry 1 }]
for {set s 1} {$s < [llength $sorted]} {incr s} {
    set west [lindex $sorted [expr {$s - 1}]]
    set east [lindex $sorted $s]
    set width [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    report [expr {$width >= 0 && $width <= $channel_max}] channel/[$west getName]-[$east getName] \
        [format "%.2f um wide (at most %.0f)" $width $channel_max]
}

# sample-buffer macros
set buffers [top_instances $buffer_master]
report [expr {[llength $buffers] == $buffer_count}] buffers "[llength $buffers] instances of $buffer_master"
set buffer_rows {}
foreach inst $buffers {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend buffer_rows $y0
    set gap [expr {$y0 - $die_y0}]
    report [expr {$gap <= $edge_reach}] south/[$inst getName] [format "%.2f um above the south edge" $gap]
    set side [pin_side $inst]
    report [expr {$side eq "north"}] buffer_pins/[$inst getName] "pins face $side ([$inst getOrient])"
}
set buffer_rows [lsort -unique -real $buffer_rows]
report [expr {[llength $buffer_rows] <= 1}] buffer_row "bottom edges at $buffer_rows um"

# pins
proc pin_fits {rule box} {
    lassign $box x0 y0 x1 y1
    set on_south [expr {abs($y0 - $::die_y0) < 0.01}]
    set on_west [expr {abs($x0 - $::die_x0) < 0.01}]
    set near_x [expr {$x1 - $::die_x0 <= $::corner_reach}]
    set near_y [expr {$y1 - $::die_y0 <= $::corner_reach}]
    switch $rule {
        south_corner { return [expr {$on_south && $near_x}] }
        corner { return [expr {($on_south || $on_west) && $near_x && $near_y}] }
        east { return [expr {abs($x1 - $::die_x1) < 0.01}] }
    }
}

proc check_ports {item pattern rule} {
    set bterms [ports $pattern]
    if {![llength $bterms]} {
        report 0 $item "no port matches $pattern"
        return
    }
    set bad {}
    foreach bterm $bterms {
        set box [port_box $bterm]
        if {![llength $box] || ![pin_fits $rule $box]} { lappend bad [$bterm getName] }
    }
    report [expr {![llength $bad]}] $item "[expr {[llength $bterms] - [llength $bad]}] of [llength $bterms] ($pattern) in place [lrange $bad 0 3]"
}

check_ports adc_pins adc_* south_corner
foreach clock {clk_fs clk_fs2 clk_scan} { check_ports clock_pins/$clock $clock corner }
check_ports mac_pins/cmd cmd_* east
check_ports mac_pins/rx rx_* east

# pins and outline exactly as the pin table gives them
source [file dirname [info script]]/../flow/pin_table.tcl
set faults [pin_table_faults $block [read_pin_table $::env(CHECK_PIN_TABLE)]]
report [expr {![llength $faults]}] pin_table \
    "[llength $faults] differences from $::env(CHECK_PIN_TABLE)[expr {[llength $faults] ? ": [join [lrange $faults 0 2] {, }]" : ""}]"

# routing layers: the flow's setting, port shapes and any signal wiring
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set setting [lindex [split $::env(CHECK_ROUTING_LAYERS) -] end]
report [expr {$setting eq $signal_top_layer}] routing_setting "signals routed up to $setting"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
report [expr {![llength $high_pins]}] pin_layers "[llength $high_pins] signal ports above $signal_top_layer [lrange $high_pins 0 3]"

# signal wires, read from the DEF's routing statements, since the database has no wire iterator here
set high_nets {}
set def [open $def_file]
set in_nets 0
set net ""
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets} continue
    regexp {^\s*- (\S+)} $line -> net
    foreach {- layer_name} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
        set layer [$tech findLayer $layer_name]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && $net ni $high_nets} { lappend high_nets $net }
    }
}
close $def
report [expr {![llength $high_nets]}] wire_layers "[llength $high_nets] signal nets wired above $signal_top_layer [lrange $high_nets 0 3]"

incr misses [source [file join [file dirname [info script]] check_spares.tcl]]

if {$misses} {
    puts "floorplan check: $misses misses in $def_file"
    exit 1
}
puts "floorplan check: passed for $def_file"
