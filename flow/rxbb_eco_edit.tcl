set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

set block [ord::get_db_block]
set ::eco_cells {}
set ::eco_nets {}
set ::touched_nets {}

# Every cell of the start database keeps its place and its size. Only the ECO's own cells move in
# legalization, and only the nets that the ECO joins or leaves are buffered or routed again.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Names in the database keep the DEF's escapes before brackets, and new names must too, or the
# parasitics and the DEF name the same pin differently.
proc db_name {name} {
    if {[string first "\\" $name] >= 0} { return $name }
    return [string map {[ \\[ ] \\]} $name]
}

# the edits, written by the cone comparison of the two netlists
proc eco_cell {name master_name} {
    set name [db_name $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "ECO cell $name: no master $master_name" }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} { error "ECO cell $name exists in the start database" }
    lappend ::eco_cells [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco_net {name} {
    set name [db_name $name]
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "ECO net $name exists in the start database" }
    lappend ::eco_nets [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_connect {inst_name pin_name ref} {
    set inst [[ord::get_db_block] findInst [db_name $inst_name]]
    if {$inst eq "NULL"} { error "ECO pin $inst_name/$pin_name: no such cell" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "ECO pin $inst_name/$pin_name: no such pin" }
    lappend ::connections [list $iterm $ref]
}

set ::connections {}
source $::env(ECO_EDITS)
puts "ECO: [llength $::eco_cells] cells, [llength $::eco_nets] nets, [llength $::connections] pins to join"

# the net that a reference names, before any buffer
proc reference_net {ref} {
    set block [ord::get_db_block]
    lassign $ref kind name pin
    if {$kind ne "port"} { set name [db_name $name] }
    switch $kind {
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "ECO reference to a missing port $name" }
            return [$bterm getNet]
        }
        driver {
            set inst [$block findInst $name]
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
        clock {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "ECO reference to a missing register $name" }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} { return [$iterm getNet] }
            }
            error "ECO reference to $name, which has no clock pin"
        }
        default { error "ECO reference of unknown kind $kind" }
    }
}

# Nets that carry the same signal as the given one, behind buffers and hold delay cells, so that
# a new load joins the copy nearest to it rather than a net that starts across the die.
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

proc distance_to_net {net x y} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] px py
        return [expr {abs($px - $x) + abs($py - $y)}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    }
    return 1e12
}

# new cells first go to the middle of the start cells that they join, then of each other
set ::position {}
foreach inst $::eco_cells { dict set ::position [$inst getName] {} }
for {set round 0} {$round < 4} {incr round} {
    set points {}
    foreach connection $::connections {
        lassign $connection iterm ref
        set name [[$iterm getInst] getName]
        if {![dict exists $::position $name] || [lindex $ref 0] eq "port"} continue
        if {[lindex $ref 0] eq "net"} {
            foreach other $::connections {
                lassign $other other_iterm other_ref
                if {$other_ref ne $ref || $other_iterm eq $iterm} continue
                set other_name [[$other_iterm getInst] getName]
                if {[dict exists $::position $other_name]} {
                    set point [dict get $::position $other_name]
                } else {
                    set point [[$other_iterm getInst] getLocation]
                }
                if {$point ne ""} { dict lappend points $name $point }
            }
            continue
        }
        set net [reference_net $ref]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] || [lindex $ref 0] eq "clock"} {
                set other_name [[$other getInst] getName]
                if {![dict exists $::position $other_name]} { dict lappend points $name [[$other getInst] getLocation] }
            }
        }
    }
    dict for {name list} $points {
        set sum_x 0
        set sum_y 0
        foreach point $list {
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set ::position $name [list [expr {round($sum_x / [llength $list])}] [expr {round($sum_y / [llength $list])}]]
    }
}
foreach inst $::eco_cells {
    set point [dict get $::position [$inst getName]]
    if {$point eq ""} { error "ECO cell [$inst getName] joins no placed cell" }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# New registers on one neighbour's clock join together a leaf of that clock tree with room for all
# of them under the fan-out limit, so that no leaf buffer is overloaded and no skew opens between
# them. A sibling of the neighbour's leaf, driven from the same branch, is taken first, since the
# new registers then see the neighbour's clock arrival.
proc leaf_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [[$input getNet] getName] }
        }
    }
    return ""
}

proc clock_leaf {base x y} {
    set name [$base getName]
    if {[info exists ::clock_leaves($name)]} { return $::clock_leaves($name) }
    if {![regexp {^clknet_leaf_[0-9]+(__.*)$} $name -> root]} { return $base }
    set need [llength [lsearch -all -index 1 -exact $::connections [list clock $::clock_owner($name)]]]
    set parent [leaf_parent $base]
    set best $base
    set nearest 1e12
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_leaf_*$root [$net getName]]} continue
        if {[llength [$net getITerms]] - 1 + $need > $::env(MAX_FANOUT)} continue
        set distance [distance_to_net $net $x $y]
        if {[leaf_parent $net] ne $parent} { set distance [expr {$distance + 1e9}] }
        if {$distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    set ::clock_leaves($name) $best
    return $best
}

# every pin leaves its old net and joins the nearest copy of its new one
foreach connection $::connections {
    lassign $connection iterm ref
    lassign [[$iterm getInst] getLocation] x y
    set base [reference_net $ref]
    set target $base
    if {[lindex $ref 0] eq "clock"} {
        set ::clock_owner([$base getName]) [lindex $ref 1]
        set target [clock_leaf $base $x $y]
    }
    if {[lindex $ref 0] in {port driver}} {
        set nearest 1e12
        foreach net [equal_nets $base] {
            set distance [distance_to_net $net $x $y]
            if {$distance < $nearest} {
                set nearest $distance
                set target $net
            }
        }
    }
    set old [$iterm getNet]
    if {$old eq $target} continue
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched_nets [$old getName]
    }
    $iterm connect $target
    lappend ::touched_nets [$target getName]
    puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$target getName]"
}

# New flops take their scan twin and join the chain of a scan flop on their clock leaf, just ahead
# of it, so that the chain stays in one clock tree. The rate mux and the reset synchronizers stay
# out of the chains, as in the flow.
proc kept_out {name} {
    foreach pattern $::env(NONSCAN) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_cells {}
foreach inst $::eco_cells {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![string match sg13g2_dfrbpq_* $master] || [kept_out $name]} continue
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [string map {dfrbpq sdfrbpq} $master]] "${name}_scan"]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    set clock [[$twin findITerm CLK] getNet]
    odb::dbInst_destroy $inst
    $twin rename $name
    set ::eco_cells [lsearch -all -inline -not -exact $::eco_cells $inst]
    lappend ::eco_cells $twin

    lassign [$twin getLocation] x y
    set nearest 1e12
    set enable $scan_enable
    foreach net [equal_nets $scan_enable] {
        set distance [distance_to_net $net $x $y]
        if {$distance < $nearest} {
            set nearest $distance
            set enable $net
        }
    }
    [$twin findITerm SCE] connect $enable
    lappend ::touched_nets [$enable getName]

    set next NULL
    set nearest 1e12
    regexp {^clknet_leaf_[0-9]+(__.*)$} [$clock getName] -> root
    foreach leaf [$block getNets] {
        if {$leaf ne $clock && ![string match clknet_leaf_*$root [$leaf getName]]} continue
        foreach iterm [$leaf getITerms] {
            set other [$iterm getInst]
            if {$other eq $twin || ![string match sg13g2_sdfrbpq_* [[$other getMaster] getName]]} continue
            if {[lsearch -exact $::eco_cells $other] >= 0 || [[$other findITerm SCD] getNet] eq "NULL"} continue
            lassign [$other getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y) + ($leaf eq $clock ? 0 : 1e9)}]
            if {$distance < $nearest} {
                set nearest $distance
                set next $other
            }
        }
    }
    if {$next eq "NULL"} { error "ECO flop $name: no scan flop on the clock tree of [$clock getName] to join" }
    set next_input [$next findITerm SCD]
    set chain [$next_input getNet]
    $next_input disconnect
    [$twin findITerm SCD] connect $chain
    set out [[$twin findITerm Q] getNet]
    $next_input connect $out
    lappend ::touched_nets [$chain getName] [$out getName]
    lappend scan_cells $name
    puts "ECO: $name joins the chain ahead of [$next getName]"
}

# Cells left driving nothing are removed, and so on back through their inputs. Registers, macros
# and ports are never removed.
set removed {}
set queue [lsort -unique $::touched_nets]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [[$iterm getNet] getName] }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}
puts "ECO: removed [llength $removed] cells that drive nothing: $removed"
set touched {}
foreach name [lsort -unique $::touched_nets] {
    if {[$block findNet $name] ne "NULL"} { lappend touched $name }
}
global_connect

# the start cells are locked and untouchable, and so are the nets that the ECO leaves alone, so
# that repair and legalization work on the ECO's cells and nets only
foreach name [dict keys $start_status] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $touched || $net in $::eco_nets} continue
    $net setDoNotTouch 1
}

# buffers where the new loads break the slew, capacitance or fan-out limits, and delay where a new
# path misses hold, with the margin of the flow's own repair
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
foreach name [dict keys $start_status] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $start_status $name]
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}

# the routes of the nets whose pins changed are taken up, and only those are routed again
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt

estimate_parasitics -global_routing
report_corners $::env(STAGE_OUT).timing.rpt
save_stage
