proc read_pin_table {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set header {}
    set table {}
    foreach line $lines {
        if {$line eq "" || [string match #* $line]} continue
        set fields [split $line ,]
        if {$header eq ""} {
            set header $fields
            if {$header ne {kind name edge layer x0 y0 x1 y1}} { error "$path: header $line is not the pin table's" }
            continue
        }
        lassign $fields kind name edge layer x0 y0 x1 y1
        if {[llength $fields] != 8 || $kind ni {outline pin} || $name eq ""
            || ![string is double -strict $x0] || ![string is double -strict $y0]
            || ![string is double -strict $x1] || ![string is double -strict $y1]} {
            error "$path: unreadable line $line"
        }
        if {[dict exists $table $kind $name]} { error "$path: $name is given twice" }
        dict set table $kind $name [list $edge $layer $x0 $y0 $x1 $y1]
    }
    foreach row {{outline die} {outline core}} {
        if {![dict exists $table {*}$row]} { error "$path gives no [lindex $row 1]" }
    }
    if {![dict exists $table pin]} { error "$path gives no pin" }
    return $table
}

# a table row's rectangle in database units
proc table_box {row dbu} {
    lmap value [lrange $row 2 5] { expr {round($value * $dbu)} }
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc in_microns {values dbu} {
    join [lmap value $values { format %.3f [expr {double($value) / $dbu}] }]
}

proc signal_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { dict set ports [$bterm getName] $bterm }
    }
    return $ports
}

# what differs between a design's outline and signal ports and the table's, and between the pins'
# shapes and the rows' unless only the ports are compared
proc pin_table_faults {block table {compare_shapes 1}} {
    set dbu [$block getDefUnits]
    set faults {}
    foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
        set wanted [table_box [dict get $table outline $name] $dbu]
        if {[box_of $box] ne $wanted} {
            lappend faults "$name [in_microns [box_of $box] $dbu] um, table [in_microns $wanted $dbu] um"
        }
    }
    set ports [signal_ports $block]
    foreach name [dict keys [dict get $table pin]] {
        if {![dict exists $ports $name]} { lappend faults "$name has no port" }
    }
    dict for {name bterm} $ports {
        if {![dict exists $table pin $name]} {
            lappend faults "$name is not in the table"
            continue
        }
        if {!$compare_shapes} continue
        set row [dict get $table pin $name]
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend shapes "[[$box getTechLayer] getName] [in_microns [box_of $box] $dbu]" }
        }
        set wanted "[lindex $row 1] [in_microns [table_box $row $dbu] $dbu]"
        if {$shapes ne [list $wanted]} { lappend faults "$name on [join $shapes {, }] um, table $wanted um" }
    }
    return $faults
}

# Every signal pin takes the layer and rectangle of its row, fixed, and the stage stops unless the
# ports and the rows match one to one and the outline is the table's.
proc place_pins_from_table {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set table [read_pin_table $path]
    set dbu [$block getDefUnits]

    set faults [pin_table_faults $block $table 0]
    if {[llength $faults]} {
        error "design and pin table $path differ:\n  [join $faults "\n  "]"
    }

    dict for {name bterm} [signal_ports $block] {
        set row [dict get $table pin $name]
        set layer [$tech findLayer [lindex $row 1]]
        if {$layer eq "NULL"} { error "$path: $name is on [lindex $row 1], which the technology lacks" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}[table_box $row $dbu]
        $bpin setPlacementStatus FIRM
    }
    puts "[dict size [dict get $table pin]] signal pins placed from $path"
}
