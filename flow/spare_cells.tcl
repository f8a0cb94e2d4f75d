set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set prefix $::env(SPARE_PREFIX)
lassign $::env(SPARE_PITCH) pitch_x pitch_y

# the cells of one cluster, flops last, and the pins tied high
set members {}
foreach {name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no spare cell master $name" }
    for {set k 0} {$k < $count} {incr k} { lappend members $master }
}
set members [lsort -command {apply {{a b} {expr {[$a isSequential] - [$b isSequential]}}}} $members]
set tied_high $::env(SPARE_TIE_HIGH)

set loads {low 0 high 0}
set cluster_width 0
set widest_cell 0
foreach master $members {
    set cluster_width [expr {$cluster_width + [$master getWidth]}]
    set widest_cell [expr {max($widest_cell, [$master getWidth])}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        dict incr loads [expr {"[$master getName]/[$mterm getName]" in $tied_high ? "high" : "low"}]
    }
}
set tie_masters [dict create low [$db findMaster sg13g2_tielo] high [$db findMaster sg13g2_tiehi]]
set tie_pins {low L_LO high L_HI}
set tie_loads $::env(SPARE_TIE_LOADS)
dict for {level count} $loads {
    set ties($level) [expr {($count + $tie_loads - 1) / $tie_loads}]
    set cluster_width [expr {$cluster_width + $ties($level) * [[dict get $tie_masters $level] getWidth]}]
}

# placement blockages and the boxes of regions, with the group that each region keeps
set blockages [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]} }]
set regions {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] { lappend regions [list $box $group] }
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# The point of the rows in a tile nearest its centre where a line of the cluster fits, or
# nothing. A row piece narrower than the line serves if it holds the widest cell: the band has
# such pieces between macros.
proc cluster_site {x0 y0 x1 y1 width narrowest} {
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$row_y < $y0 || $row_y >= $y1} continue
        set left [expr {max([$box xMin], $x0)}]
        set right [expr {min([$box xMax], $x1)}]
        if {$right - $left < $narrowest} continue
        set span [expr {min($width, $right - $left)}]
        set site [[$row getSite] getWidth]
        set x [expr {max($left, min($right - $span, $centre_x - $span / 2))}]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        if {$x < $left} { incr x $site }
        set blocked 0
        foreach blockage $::blockages {
            if {[overlaps $blockage $x [$box yMin] [expr {$x + $span}] [$box yMax]]} { set blocked 1 }
        }
        if {$blocked} continue
        set distance [expr {abs($x + $span / 2 - $centre_x) + abs($row_y - $centre_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $x [$box yMin] [$row getOrient] $span]
        }
    }
    lrange $best 1 end
}

proc row_orient {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} { return [$row getOrient] }
    }
    return ""
}

# one cluster a tile of the grid over the core, in two lines at the rows' point nearest the
# tile's centre
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set line_width [expr {($cluster_width + 1) / 2}]
set step_x [expr {round($pitch_x * $dbu)}]
set step_y [expr {round($pitch_y * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $step_x - 1e-6))}]
set rows [expr {int(ceil(double([$core dy]) / $step_y - 1e-6))}]
set clusters 0
set count {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x0 [expr {[$core xMin] + $column * $step_x}]
        set y0 [expr {[$core yMin] + $row * $step_y}]
        set site [cluster_site $x0 $y0 [expr {min($x0 + $step_x, [$core xMax])}] \
                      [expr {min($y0 + $step_y, [$core yMax])}] $line_width $widest_cell]
        if {![llength $site]} continue
        lassign $site left y orient span
        set name $prefix${column}_$row
        incr clusters

        set group ""
        foreach entry $regions {
            lassign $entry box candidate
            if {[$box xMin] <= $left && $left < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} { set group $candidate }
        }

        # ties first, each taking at most its share of the loads
        set tied {}
        set cells {}
        dict for {level master} $tie_masters {
            for {set k 0} {$k < $ties($level)} {incr k} {
                set tie [odb::dbInst_create $block $master ${name}_tie_${level}_$k]
                set net [odb::dbNet_create $block ${name}_${level}_$k]
                [$tie findITerm [dict get $tie_pins $level]] connect $net
                lappend cells $tie
                dict lappend tied $level $net
            }
        }
        set used {low 0 high 0}
        set index {}
        foreach master $members {
            set type [string map {sg13g2_ ""} [$master getName]]
            dict incr index $type
            set inst [odb::dbInst_create $block $master ${name}_${type}_[expr {[dict get $index $type] - 1}]]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set level [expr {"[$master getName]/[$mterm getName]" in $tied_high ? "high" : "low"}]
                set net [lindex [dict get $tied $level] [expr {[dict get $used $level] / $tie_loads}]]
                dict incr used $level
                [$inst findITerm [$mterm getName]] connect $net
            }
            lappend cells $inst
        }

        # Lines of cells in the row and the rows above it, or below it at the top of the rows,
        # for the legalizer to settle. Only the flops stay free for the tree builder, which stops
        # on a flop that may not be touched.
        set step [expr {[row_orient $left [expr {$y + $row_height}]] ne "" ? $row_height : -$row_height}]
        set x $left
        foreach inst $cells {
            set width [[$inst getMaster] getWidth]
            if {$x > $left && $x + $width > $left + max($span, $widest_cell)} {
                set x $left
                incr y $step
                set next [row_orient $left $y]
                if {$next ne ""} { set orient $next }
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
            if {$group ne ""} { $group addInst $inst }
            set x [expr {$x + $width}]
            dict incr count [[$inst getMaster] getName]
        }
    }
}

set spares [tcl::mathop::+ {*}[dict values $count]]
set own [expr {[llength [$block getInsts]] - $spares}]
puts "spare cells: $spares in $clusters clusters of a ${columns} x $rows grid at $pitch_x x $pitch_y um, beside $own cells of the design"
dict for {master number} [lsort -stride 2 $count] { puts [format "  %-16s %5d" $master $number] }
