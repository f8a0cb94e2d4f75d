set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

set block [ord::get_db_block]

# the start's cells, which must come out of the edit as they went in
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Names in the database keep the DEF's escapes before brackets.
proc db_name {name} {
    if {[string first "\\" $name] >= 0} { return $name }
    return [string map {[ \\[ ] \\]} $name]
}

# the edit list of the cone comparison, taken in whole before anything is mapped
set ::new_cells {}
set ::new_nets {}
set ::connections {}
set ::removals {}
proc eco_cell {name master} { dict set ::new_cells [db_name $name] $master }
proc eco_net {name} { lappend ::new_nets [db_name $name] }
proc eco_connect {inst pin ref} {
    if {[lindex $ref 0] eq "net"} { lset ref 1 [db_name [lindex $ref 1]] }
    lappend ::connections [list [db_name $inst] $pin $ref]
}
proc eco_remove {name} { lappend ::removals [db_name $name] }
source $::env(ECO_EDITS)
puts "ECO: [dict size $::new_cells] new cells, [llength $::new_nets] new nets, [llength $::connections] pins to join"

if {[llength $::removals]} {
    error "a metal-only ECO removes no cell, and the change drops the registers $::removals"
}
dict for {name master_name} $::new_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "ECO cell $name: no master $master_name" }
    if {[$master isSequential]} {
        error "new register $name ($master_name): a metal-only ECO takes no new register, rebuild with ECO_FORM=cells"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the net that a reference names, before any buffer
proc reference_net {ref} {
    set block [ord::get_db_block]
    lassign $ref kind name pin
    switch $kind {
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "ECO reference to a missing port $name" }
            return [$bterm getNet]
        }
        driver {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} { error "ECO reference to a missing cell $name" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "ECO reference to the unconnected pin $name/$pin" }
            return $net
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "ECO reference to a missing net $name" }
            return $net
        }
        default { error "a metal-only ECO takes no reference of kind $kind ($ref)" }
    }
}

# copies of a net behind buffers and hold delays
proc equal_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                if {[$out getNet] ni $found} {
                    lappend found [$out getNet]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}

# Places that an input stands for: the new cell that drives it once that is placed, or else the
# drivers of the existing net. Where the gate's loads are known, the existing net counts at its pin
# nearest to them, buffered copies included, since the net is routed again whole with the new pin.
proc reference_points {ref near} {
    lassign $ref kind name pin
    if {$kind eq "net" && [dict exists $::driver_of $name]} {
        set cell [dict get $::driver_of $name]
        if {[dict exists $::position $cell]} { return [list [dict get $::position $cell]] }
        return {}
    }
    set net [reference_net $ref]
    set points {}
    if {$near eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend points [centre [$iterm getInst]] }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
        return $points
    }
    foreach copy [equal_nets $net] {
        foreach iterm [$copy getITerms] { lappend points [centre [$iterm getInst]] }
        foreach bterm [$copy getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    set best {}
    set nearest 1e18
    foreach point $points {
        if {[distance $point $near] < $nearest} {
            set nearest [distance $point $near]
            set best [list $point]
        }
    }
    return $best
}

# new nets and the new cell that drives each
set ::driver_of {}
foreach connection $::connections {
    lassign $connection inst pin ref
    if {![dict exists $::new_cells $inst]} continue
    set mterm [[[ord::get_db] findMaster [dict get $::new_cells $inst]] findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} { dict set ::driver_of [lindex $ref 1] $inst }
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Each new cell that is not mapped yet is placed, for the search only, halfway between the middle
# of its loads and that of its inputs, so that a gate of many inputs is not drawn away from what it
# drives. A cell that is mapped stands at its spare or tie, so the cells after it are looked for near
# what their neighbours became.
proc estimate_positions {} {
    set block [ord::get_db_block]
    for {set round 0} {$round < 4} {incr round} {
        dict for {cell master_name} $::new_cells {
            if {[dict exists $::mapped $cell]} continue
            set loads {}
            set inputs {}
            foreach connection $::connections {
                lassign $connection inst pin ref
                set driven [expr {[lindex $ref 0] eq "net" && [dict exists $::driver_of [lindex $ref 1]]
                                  && [dict get $::driver_of [lindex $ref 1]] eq $cell}]
                if {$inst eq $cell} {
                    if {!$driven} { lappend inputs $ref }
                } elseif {$driven} {
                    if {[dict exists $::new_cells $inst]} {
                        if {[dict exists $::position $inst]} { lappend loads [dict get $::position $inst] }
                    } else {
                        lappend loads [centre [$block findInst $inst]]
                    }
                }
            }
            set near [expr {[llength $loads] ? [mean $loads] : ""}]
            set points {}
            foreach ref $inputs { lappend points {*}[reference_points $ref $near] }
            if {[llength $loads] && [llength $points]} {
                dict set ::position $cell [mean [list $near [mean $points]]]
            } elseif {[llength $loads] || [llength $points]} {
                dict set ::position $cell [mean [concat $loads $points]]
            }
        }
    }
}

set ::position {}
set ::mapped {}
estimate_positions

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# A tie whose loads include a fixed cell (the rate mux's hand-placed clock cells) is left alone, so
# that no wire at those cells is routed again.
proc fixed_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getPlacementStatus] in {FIXED LOCKED FIRM}} { return 1 }
    }
    return 0
}

proc cell_family {master} { regsub {_[0-9]+$} [$master getName] {} }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [loads $net] > 0} { return 0 }
    }
    return 1
}

# Each new cell maps onto a cell that is already placed. A constant takes the nearest tie cell of
# its value that has room under the fan-out limit, a spare cluster's tie among them. A gate takes
# the nearest free spare of its function (any drive strength) within SPARE_REACH um.
set reach [expr {$::env(SPARE_REACH) * [$block getDbUnitsPerMicron]}]
set ::net_map {}
set ::ties {}
set used_spares {}
set tie_loads {}
dict for {cell master_name} $::new_cells {
    if {![dict exists $::position $cell]} { error "ECO cell $cell joins no placed cell" }
    set point [dict get $::position $cell]
    set master [[ord::get_db] findMaster $master_name]
    set inputs [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}
    }]
    set need 0
    set new_net ""
    foreach connection $::connections {
        lassign $connection inst pin ref
        if {$inst eq $cell && [dict exists $::driver_of [lindex $ref 1]] && [dict get $::driver_of [lindex $ref 1]] eq $cell} {
            set new_net [lindex $ref 1]
        }
    }
    foreach connection $::connections {
        if {[lindex $connection 2] eq [list net $new_net] && [lindex $connection 0] ne $cell} { incr need }
    }

    set best NULL
    set nearest 1e18
    foreach inst [$block getInsts] {
        set candidate_master [$inst getMaster]
        if {[llength $inputs] == 0} {
            if {[$candidate_master getName] ne $master_name} continue
            set net [output_net $inst]
            if {$net eq "NULL" || [fixed_loads $net]} continue
            set taken [expr {[dict exists $tie_loads [$net getName]] ? [dict get $tie_loads [$net getName]] : 0}]
            if {[loads $net] + $taken + $need > $::env(MAX_FANOUT)} continue
        } else {
            if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
            if {[cell_family $candidate_master] ne [cell_family $master] || [$inst getName] in $used_spares} continue
            if {![free_spare $inst]} continue
        }
        set gap [distance [centre $inst] $point]
        if {[llength $inputs] && $gap > $reach} continue
        if {$gap < $nearest} {
            set nearest $gap
            set best $inst
        }
    }
    if {$best eq "NULL" && [llength $inputs] == 0} {
        error "ECO cell $cell ($master_name): no tie cell of its value with room for $need loads"
    }
    if {$best eq "NULL"} {
        error "ECO cell $cell ($master_name): no free spare of its function within $::env(SPARE_REACH) um"
    }
    dict set ::mapped $cell [$best getName]
    dict set ::position $cell [centre $best]
    set microns [format %.1f [expr {double($nearest) / [$block getDbUnitsPerMicron]}]]
    if {[llength $inputs] == 0} {
        set net [output_net $best]
        dict set ::net_map $new_net [$net getName]
        lappend ::ties $cell
        dict incr tie_loads [$net getName] $need
        puts "ECO: $cell ($master_name) is the tie [$best getName] on [$net getName], $microns um from its loads"
    } else {
        lappend used_spares [$best getName]
        puts "ECO: $cell ($master_name) is the spare [$best getName] ([[$best getMaster] getName]), $microns um away"
    }
    estimate_positions
}

# nets of new gates that are spares now, created where the spare's output is open
foreach name $::new_nets {
    if {[dict exists $::net_map $name]} continue
    if {[$block findNet $name] ne "NULL"} { error "ECO net $name exists in the start database" }
    odb::dbNet_create $block $name
}

# the pins of every net that a change touches, with their shapes, for the wiring step
set ::changes {}
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set rect [$box getBox]
            $transform apply $rect
            lappend shapes [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
    return $shapes
}

# Every pin leaves its old net and joins the copy of its new one that passes nearest, judged by the
# copy's pins, since a net that gains a pin is routed again whole. A new cell's pin is that of the
# cell it maps onto, and a spare's input leaves its tie.
# A tie that loses a spare's input is routed again whole. Its wire often passes over the freed pin
# on Metal2, which then leaves the pin no access for its new net.
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set touched {}
foreach connection $::connections {
    lassign $connection cell pin ref
    if {$cell in $::ties} continue
    set inst [$block findInst [expr {[dict exists $::mapped $cell] ? [dict get $::mapped $cell] : $cell}]]
    if {$inst eq "NULL"} { error "ECO pin $cell/$pin: no such cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO pin $cell/$pin: no such pin on [$inst getName]" }
    if {[lindex $ref 0] eq "net" && [dict exists $::net_map [lindex $ref 1]]} {
        set ref [list net [dict get $::net_map [lindex $ref 1]]]
    }
    set target [reference_net $ref]
    if {[lindex $ref 0] in {port driver} && [$iterm isInputSignal]} {
        set nearest 1e18
        foreach net [equal_nets $target] {
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set gap [distance [centre [$other getInst]] [centre $inst]]
                if {$gap < $nearest} {
                    set nearest $gap
                    set target $net
                }
            }
        }
    }
    set old [$iterm getNet]
    if {$old eq $target} continue

    # spares, ties and their nets are kept dont_touch against repair, which the database also
    # holds against a new connection, so the mark is lifted for the change alone
    set marked {}
    foreach object [list $inst $old $target] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old ne "NULL"} {
        lappend ::changes [list lost [$old getName] [$inst getName] $pin [pin_shapes $iterm]]
        if {[tie_net $old]} { lappend ::changes [list reroute [$old getName] - - {}] }
        $iterm disconnect
        lappend touched [$old getName]
    }
    $iterm connect $target
    foreach object $marked { $object setDoNotTouch 1 }
    lappend ::changes [list gained [$target getName] [$inst getName] $pin [pin_shapes $iterm]]
    lappend touched [$target getName]
    puts "ECO: [$inst getName]/$pin leaves [expr {$old eq "NULL" ? "no net" : [$old getName]}] for [$target getName]"
}

# Cells that the change leaves driving nothing stay placed, since metal alone cannot take them
# out. They are listed, and so are those whose only loads they were.
set unloaded {}
set queue [lsort -unique $touched]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set live 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getInst] getName] ni $unloaded} {
            incr live
        }
    }
    if {$live || $driver eq "NULL" || [$driver getName] in $unloaded} continue
    if {[[$driver getMaster] isBlock] || [string match $::env(SPARE_PREFIX)* [$driver getName]]} continue
    set still_driving 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[$load getInst] getName] ni $unloaded} { set still_driving 1 }
            }
        }
    }
    if {$still_driving} continue
    lappend unloaded [$driver getName]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [[$iterm getNet] getName] }
    }
}
set file [open $::env(ECO_UNLOADED) w]
foreach name $unloaded { puts $file $name }
close $file
puts "ECO: [llength $unloaded] cells left driving nothing, still placed: $unloaded"

# the pins of each touched net, those that it lost marked, as the wiring step reads them
set file [open $::env(ECO_CHANGES) w]
foreach change $::changes {
    lassign $change kind net inst pin shapes
    puts $file [join [list $kind $net $inst $pin $shapes] \t]
}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        puts $file [join [list pin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_shapes $iterm]] \t]
    }
    foreach bterm [$net getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        puts $file [join [list pin $name PIN [$bterm getName] $shapes] \t]
    }
}
close $file

# no cell came or went, moved, turned or changed its master
set after 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { error "the edit added the cell $name" }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "the edit moved or changed the cell $name"
    }
    incr after
}
if {$after != [dict size $start_cells]} { error "the edit removed [expr {[dict size $start_cells] - $after}] cells" }
puts "ECO: [llength $::changes] pin changes on [llength [lsort -unique $touched]] nets, all [dict size $start_cells] cells as they were"

# DEF carries no dont_touch marks, so they are listed for the database that the wiring step reads back
set file [open $::env(ECO_MARKS) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $file "inst [$inst getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $file "net [$net getName]" }
}
close $file

save_stage
