# The kit's antenna rule credits only a diode, while the router's check also counts the driver's
# diffusion. A diode therefore goes beside each load whose net breaks the cumulative ratio with
# the drivers left out. Wires are taken from the global route at their layer's width. A load is
# judged with the gates within 100 um of it alone, because a distant load often joins the net
# only through the upper layers, and a load with a diode of the net close by is left as it is.
# Clock nets are left to the tree, nets under dont_touch as they are, and no net gets more loads
# than the constraints' fanout limit.
proc add_strict_diodes {cell margin fanout} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [$db findMaster $cell]
    set layers {}
    foreach layer [[$db getTech] getLayers] {
        if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
        lappend layers [$layer getNumber] [expr {double([$layer getWidth]) / $dbu}] \
            [expr {[[$layer getDefaultAntennaRule] getCAR] * (1 - $margin / 100.0)}]
    }
    set span [expr {100 * $dbu}]
    set reach [expr {30 * $dbu}]
    set added 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue

        # loads with their gate areas, and the diodes that the net has
        set loads {}
        set diodes {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {[[$iterm getInst] getMaster] eq $master} {
                lappend diodes [list $x $y]
                continue
            }
            if {![$iterm isInputSignal]} continue
            set gate 0.0
            set model [[$iterm getMTerm] getDefaultAntennaModel]
            if {$model ne "NULL"} {
                foreach entry [$model getGateArea] { set gate [expr {$gate + [lindex $entry 0]}] }
            }
            lappend loads [list $iterm $x $y $gate]
        }

        # the largest ratio of cumulative area to the layer's limit
        set lengths [grt::route_layer_lengths $net]
        set area 0.0
        set worst 0.0
        foreach {number width limit} $layers {
            set area [expr {$area + [lindex $lengths $number] * $width / $dbu}]
            set worst [expr {max($worst, $area / $limit)}]
        }

        set protected 0
        foreach load $loads {
            lassign $load iterm x y gate
            if {$gate == 0} continue
            set nearby 0.0
            foreach other $loads {
                lassign $other other_iterm ox oy other_gate
                if {abs($ox - $x) + abs($oy - $y) < $span} { set nearby [expr {$nearby + $other_gate}] }
            }
            if {$worst <= $nearby} continue
            set skip [expr {[llength $loads] + [llength $diodes] >= $fanout}]
            foreach diode $diodes {
                lassign $diode dx dy
                if {abs($dx - $x) + abs($dy - $y) < $reach} { set skip 1 }
            }
            if {$skip} continue
            set inst [odb::dbInst_create $block $master "strict_antenna_$added"]
            [$inst findITerm A] connect $net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend diodes [list $x $y]
            incr added
            set protected 1
        }
        incr nets $protected
    }
    puts "$added diodes beside the loads of $nets nets over the antenna ratio without drivers"
}
