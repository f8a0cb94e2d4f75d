set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl
source [file dirname [info script]]/strict_antennas.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The slice's abstract in the database carries no antenna values, so the antenna check sees
# neither the gates behind its inputs nor the drivers behind its outputs. A diode goes beside each
# slice input and beside each gate that a slice output drives.
set diode [$db findMaster $::env(ANTENNA_CELL)]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set diodes 0
proc add_diode {net x y} {
    set cell [odb::dbInst_create $::block $::diode "slice_antenna_$::diodes"]
    # a port net is kept from repair, but takes its diode
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$cell findITerm A] connect $net
    $net setDoNotTouch $kept
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr ::diodes
}
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "corr_slice"} continue
    set slice_bottom [[$slice getBBox] yMin]
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x [expr {$slice_bottom - $halo}]
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $slice || ![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
            add_diode $net {*}[$inst getLocation]
        }
    }
}
puts "$diodes diodes at the slice edges"
global_connect
detailed_placement

# routing capacity by layer: Metal2 kept light, since crowding it slows detailed routing most
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(UPPER_ADJUSTMENT)

global_route -verbose -congestion_report_file $::env(STAGE_OUT).congestion.rpt

# repair on routed wires, then route what changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# antennas, with the diodes placed and routed at once
global_route -start_incremental
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
add_strict_diodes $::env(ANTENNA_CELL) $::env(ANTENNA_MARGIN) $::env(MAX_FANOUT)
detailed_placement
global_route -end_incremental
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_corners $::env(STAGE_OUT).timing.rpt

save_stage
