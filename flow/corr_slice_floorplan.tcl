source [file dirname [info script]]/open_design.tcl
source [file dirname [info script]]/pin_table.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# cell and macro area of the netlist
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $macros] != 1} { error "expected one macro, found [llength $macros]" }
set macro [lindex $macros 0]
set macro_width [expr {double([[$macro getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$macro getMaster] getHeight]) / $dbu}]

# the outline frozen with the limits, whatever the netlist's area; the die adds a margin all round
# and keeps the core's ratio
set aspect $::env(ASPECT)
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {ceil($aspect * $die_height / 0.01) * 0.01}]
set margin_x [expr {floor(($die_width - $core_width) / 2 / $site_width) * $site_width}]
puts [format "cells and macro %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height \
    [expr {100 * $cell_area / $core_width / $core_height}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal1-Metal5

# macro against the north edge of the core, centred, pins facing south into the logic
set core [$block getCoreArea]
set macro_x [expr {[$core xMin] / double($dbu) + floor(($core_width - $macro_width) / 2 / $site_width) * $site_width}]
set macro_y [expr {[$core yMax] / double($dbu) - $macro_height}]
place_macro -macro_name [$macro getName] -location [list $macro_x $macro_y] -orientation R0 -exact
$macro setPlacementStatus FIRM

# halo, kept free of rows so that neither cells nor rails come nearer
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

set box [$macro getBBox]
if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] lies outside the core"
}
if {[$macro getOrient] ne "R0"} { error "macro [$macro getName] is turned to [$macro getOrient]" }

# ties fan out by place
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# every signal pin on the south edge, where the pin table puts it
place_pins_from_table $::env(PIN_TABLE)

save_stage
