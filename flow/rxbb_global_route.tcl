set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# The slice in the database is the abstract of its placed layout, which has no antenna values, so
# the router would see neither the gates behind its inputs nor the drivers behind its outputs.
# Each pin takes the values of the routed slice's abstract. A gate area is taken on every layer,
# not only on the one that reaches the gate inside the slice, since sign-off judges it so: a
# Metal3 wire into a pin whose gate the abstract gives on Metal4 passed the router's check at a
# ratio of 233 and failed sign-off's.
set db [ord::get_db]
set tech [$db getTech]
set slice [$db findMaster corr_slice]
set lef [open $::env(SLICE_LEF)]
set pin ""
set pins 0
foreach line [split [read $lef] \n] {
    set words [string map {";" ""} [string trim $line]]
    lassign $words keyword value on layer_name
    if {$keyword eq "PIN"} {
        set pin [$slice findMTerm $value]
        if {$pin eq "NULL"} { error "slice pin $value of $::env(SLICE_LEF) is not in the database" }
        set model NULL
        incr pins
        continue
    }
    if {$keyword eq "END" && $pin ne ""} {
        if {$value eq [$pin getName]} { set pin "" }
        continue
    }
    if {$pin eq "" || ![string match ANTENNA* $keyword]} continue
    if {$keyword eq "ANTENNAMODEL"} {
        if {$value ne "OXIDE1"} { error "antenna model $value on [$pin getName]" }
        set model [$pin createDefaultAntennaModel]
        continue
    }
    if {$on ne "LAYER"} { error "$keyword without a layer on [$pin getName]" }
    set layer [$tech findLayer $layer_name]
    switch $keyword {
        ANTENNAPARTIALMETALAREA { $pin addPartialMetalAreaEntry $value $layer }
        ANTENNAPARTIALMETALSIDEAREA { $pin addPartialMetalSideAreaEntry $value $layer }
        ANTENNAPARTIALCUTAREA { $pin addPartialCutAreaEntry $value $layer }
        ANTENNADIFFAREA { $pin addDiffAreaEntry $value $layer }
        ANTENNAGATEAREA { $model addGateAreaEntry $value }
        ANTENNAMAXAREACAR { $model addMaxAreaCAREntry $value $layer }
        ANTENNAMAXSIDEAREACAR { $model addMaxSideAreaCAREntry $value $layer }
        ANTENNAMAXCUTCAR { $model addMaxCutCAREntry $value $layer }
        default { error "unknown antenna value $keyword on [$pin getName]" }
    }
}
close $lef
if {$pins != [llength [$slice getMTerms]]} {
    error "$pins pins in $::env(SLICE_LEF), [llength [$slice getMTerms]] in the database"
}

# routing capacity by layer: Metal2 kept light, since crowding it slows detailed routing most
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(UPPER_ADJUSTMENT)

global_route -verbose -congestion_report_file $::env(STAGE_OUT).congestion.rpt

# Repair on routed wires, then route what changed. Sign-off reads 1.12 times the extracted
# capacitance at the slow corner, so loads keep that share of each limit in hand.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# the ADC inputs are held 0.3 ns after the edge at the pin, while the capture flops see that edge
# one insertion delay later, so hold repair delays all 64 inputs at the fast corner; the memories'
# address and data pins want a margin as well
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# antennas, with the diodes placed and routed at once
global_route -start_incremental
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_corners $::env(STAGE_OUT).timing.rpt

save_stage
