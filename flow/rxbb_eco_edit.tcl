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

# the start's own dont-touch marks (spare cells among them), put back after the repair below
set untouchable_cells {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst isDoNotTouch]} { dict set untouchable_cells [$inst getName] 1 }
}
set untouchable_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { dict set untouchable_nets [$net getName] 1 }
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

proc eco_remove {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "ECO removal of $name: no such cell" }
    lappend ::removals $inst
}

set ::connections {}
set ::removals {}
source $::env(ECO_EDITS)
puts "ECO: [llength $::eco_cells] cells, [llength $::eco_nets] nets, [llength $::connections] pins to join,\
    [llength $::removals] registers to remove"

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

# new cells go to the middle of the placed cells that they join, then of each other
proc estimate_positions {} {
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
}
estimate_positions

# With SPARE_REACH above 0, a new gate is made from a free spare cell of the same function (any
# drive strength) within that many microns of its place, nearest first, so that a change small
# enough can stay in the metal layers. A spare is free while its outputs drive nothing.
set ::spare_ties {}
set spares_used {}
if {$::env(SPARE_REACH) > 0} {
    proc cell_family {master} { regsub {_[0-9]+$} [$master getName] {} }
    set spares {}
    foreach inst [$block getInsts] {
        if {![string match $::env(SPARE_PREFIX)* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set free 0
            }
        }
        if {$free} { dict lappend spares [cell_family [$inst getMaster]] $inst }
    }
    set reach [expr {$::env(SPARE_REACH) * [$block getDbUnitsPerMicron]}]
    foreach inst $::eco_cells {
        set family [cell_family [$inst getMaster]]
        if {[[$inst getMaster] isSequential] || ![dict exists $spares $family]} continue
        if {[dict get $::position [$inst getName]] eq ""} continue
        set pins {}
        foreach connection $::connections {
            set iterm [lindex $connection 0]
            if {[$iterm getInst] eq $inst} { lappend pins [[$iterm getMTerm] getName] }
        }
        lassign [dict get $::position [$inst getName]] x y
        set spare NULL
        set nearest $reach
        foreach candidate [dict get $spares $family] {
            set fits 1
            foreach pin $pins {
                if {[$candidate findITerm $pin] eq "NULL"} { set fits 0 }
            }
            if {!$fits} continue
            lassign [$candidate getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $nearest} {
                set nearest $distance
                set spare $candidate
            }
        }
        if {$spare eq "NULL"} continue
        dict set spares $family [lsearch -all -inline -not -exact [dict get $spares $family] $spare]
        $spare setDoNotTouch 0
        dict unset untouchable_cells [$spare getName]
        set remapped {}
        foreach connection $::connections {
            lassign $connection iterm ref
            if {[$iterm getInst] eq $inst} {
                set iterm [$spare findITerm [[$iterm getMTerm] getName]]
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend ::spare_ties [[$iterm getNet] getName]
                    [$iterm getNet] setDoNotTouch 0
                }
            }
            lappend remapped [list $iterm $ref]
        }
        set ::connections $remapped
        lappend spares_used "[$spare getName] for [$inst getName]"
        set ::eco_cells [lsearch -all -inline -not -exact $::eco_cells $inst]
        odb::dbInst_destroy $inst
    }
    puts "ECO: [llength $spares_used] new gates made from spare cells within $::env(SPARE_REACH) um"
    foreach line $spares_used { puts "ECO: $line" }
    estimate_positions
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

# Registers that the new netlist drops are taken out before the sweep below, so that their input
# cones can go with them. Their scan chain runs past them: what read one from the chain (a scan
# input, a lockup latch, a slice's chain input, or a buffer or hold delay that leads only to
# those) takes its scan input instead.
proc chained {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" || [[$inst getMaster] isBlock]} { return 1 }
    if {[string match $::env(LOCKUP_CELLS) [$inst getName]]} { return 1 }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return 0 }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} { return 0 }
        foreach load [$net getITerms] {
            if {$load ne $output && ![chained $load]} { return 0 }
        }
    }
    return 1
}

set dropped {}
set removed {}
foreach inst $::removals {
    set name [$inst getName]
    set chain NULL
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL"} { set chain [$scan_in getNet] }
    foreach output [$inst getITerms] {
        set net [$output getNet]
        if {![$output isOutputSignal] || $net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {$iterm eq $output || ![chained $iterm]} continue
            if {$chain eq "NULL"} { error "[[$iterm getInst] getName] reads the removed register $name, which is in no chain" }
            $iterm disconnect
            $iterm connect $chain
            puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes the chain past $name"
        }
        foreach bterm [$net getBTerms] {
            if {$chain eq "NULL"} { error "port [$bterm getName] reads the removed register $name, which is in no chain" }
            $bterm connect $chain
        }
        lappend dropped [list $name [$net getName]]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend ::touched_nets [$net getName] }
    }
    puts "ECO: $name removed"
    lappend removed $name
    odb::dbInst_destroy $inst
}

# New flops take their scan twin and join the chain of a scan flop on their clock leaf, just ahead
# of it, so that the chain stays in one clock tree. Flops that the flow keeps out of the chains
# (NONSCAN) stay out here too.
proc kept_out {name} {
    foreach pattern $::env(NONSCAN) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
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

# Cells left driving nothing are removed, and so on back through their inputs. Registers, macros,
# ports, spare cells, the ties of spares taken above and cells kept untouchable are never removed.
set queue [lsort -unique $::touched_nets]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || $name in $::spare_ties} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} continue
        if {[string match $::env(SPARE_PREFIX)* [$driver getName]]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [[$iterm getNet] getName] }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}
puts "ECO: removed [llength $removed] cells: $removed"

# a reader left on a dropped register's output belongs to a cone that the edits missed
foreach entry $dropped {
    lassign $entry name net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] still reads the removed register $name"
    }
}

# the removed cells, written as the sign-off's list of exceptions to the frozen start
set file [open $::env(ECO_REMOVED) w]
puts $file "except = \["
foreach name [lsort $removed] {
    puts $file "    \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $file "\]"
close $file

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
    $inst setDoNotTouch [dict exists $untouchable_cells $name]
    $inst setPlacementStatus [dict get $start_status $name]
}
foreach net [$block getNets] {
    $net setDoNotTouch [dict exists $untouchable_nets [$net getName]]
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
