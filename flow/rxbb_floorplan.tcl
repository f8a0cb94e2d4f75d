source [file dirname [info script]]/open_design.tcl
source [file dirname [info script]]/pin_table.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc width_of {inst} { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc height_of {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# the slices in phase order, the sample buffer in bank order, the tap memory
set slices [instances_of corr_slice]
set buffers [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set taps [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $slices] != 4 || [llength $buffers] != 4 || [llength $taps] != 1} {
    error "expected 4 slices, 4 sample-buffer macros and 1 tap memory, found [llength $slices], [llength $buffers], [llength $taps]"
}
set tap [lindex $taps 0]

set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell_area [expr {$cell_area + [width_of $inst] * [height_of $inst]}]
}

# core width from the wider of the slice row and the south row (ADC corner, sample buffer, tap
# memory); the band height is the one frozen with the outline, whatever the netlist's area
set channel $::env(CHANNEL)
set halo $::env(MACRO_HALO)
set spacing $::env(MACRO_SPACING)
set slice_width [width_of [lindex $slices 0]]
set slice_height [height_of [lindex $slices 0]]
set slice_row [expr {4 * $slice_width + 3 * $channel}]
set south_row [expr {$::env(ADC_CORNER) + $::env(TAP_GAP) + [width_of $tap] - $spacing}]
foreach inst $buffers {
    set south_row [expr {$south_row + [width_of $inst] + $spacing}]
}
set core_width [snap [expr {max($slice_row, $south_row)}] $site_width]
set band_height [snap $::env(BAND_HEIGHT) $row_height]
set core_height [expr {$band_height + [snap $slice_height $row_height]}]

set margin_x [snap $::env(CORE_MARGIN) $site_width]
set margin_y [snap $::env(CORE_MARGIN) $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "top cells %.0f um2, slice %.2f x %.2f um, band %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $slice_width $slice_height $band_height $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(ROUTING_LAYERS)

# slices in one row against the north edge, west to east in phase order, pins facing south
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set slice_y [expr {$core_y1 - $slice_height}]
set x $core_x0
foreach inst $slices {
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {floor(($x + $slice_width + $channel) / $site_width) * $site_width}]
}

# sample buffer along the south edge after the ADC corner, the tap memory at the east end; all
# turned over so that their pins, on the bottom edge in R0, face north into the band
set x [snap [expr {$core_x0 + $::env(ADC_CORNER)}] $site_width]
foreach inst $buffers {
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX -exact
    $inst setPlacementStatus FIRM
    set x [snap [expr {$x + [width_of $inst] + $spacing}] $site_width]
}
set x [expr {floor(($core_x1 - [width_of $tap]) / $site_width) * $site_width}]
place_macro -macro_name [$tap getName] -location [list $x $core_y0] -orientation MX -exact
$tap setPlacementStatus FIRM

foreach inst [concat $slices $buffers $tap] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
}

# the rate mux, the sample scan mux and the sample-side reset synchronizers stay at the ADC
# corner, beside the clock and reset pins, so that the tree and the scan-mode reset start there
set corner [odb::dbRegion_create $block adc_corner]
$corner setRegionType INCLUSIVE
set corner_x1 [expr {[[[lindex $buffers 0] getBBox] xMin] - round($halo * $dbu)}]
set capture_y1 [expr {[$core yMin] + round($::env(CAPTURE_HEIGHT) * $dbu)}]
odb::dbBox_create $corner [$core xMin] $capture_y1 $corner_x1 [expr {round(($slice_y - $halo) * $dbu)}]
set corner_group [odb::dbGroup_create $corner adc_corner]
set members {}
foreach inst [$block getInsts] {
    foreach pattern $::env(CORNER_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            $corner_group addInst $inst
            lappend members [$inst getName]
            break
        }
    }
}
puts "[llength $members] cells kept at the ADC corner: [lsort $members]"

# The ADC capture flops sit in a strip along the south edge above the ADC pins, below the corner
# region, since the placer keeps other cells out of a region. The pins have no diffusion behind
# them, so each wire from a pin to its first gate must stay short: a capture flop placed 460 um
# east of its pin broke the antenna ratio on TopMetal1 (353 against 200).
set capture [odb::dbRegion_create $block adc_capture]
$capture setRegionType INCLUSIVE
odb::dbBox_create $capture [$core xMin] [$core yMin] [expr {[$core xMin] + round($::env(CAPTURE_WIDTH) * $dbu)}] \
    $capture_y1
set capture_group [odb::dbGroup_create $capture adc_capture]
set members {}
foreach inst [$block getInsts] {
    if {[string match $::env(CAPTURE_CELLS) [$inst getName]] && [string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
        $capture_group addInst $inst
        lappend members [$inst getName]
    }
}
if {[llength $members] != 64} { error "expected 64 ADC capture flops, found [llength $members]" }
puts "[llength $members] capture flops kept in the strip above the ADC pins"

# rows in the band and in the pocket east of the slices, clear of every block by the halo
cut_rows -halo_width_x $halo -halo_width_y $halo
set band_top [expr {round(($slice_y - $halo) * $dbu)}]
set row_end [expr {round(($core_x0 + $slice_row + $halo) * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_top && [$box xMax] <= $row_end} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "$removed row pieces in the channels removed"

# ties fan out by place
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# every signal pin where the pin table puts it: the ADC pins on the south edge near the corner,
# the sample clocks, sample reset and test pins on the west edge at the corner, and the system
# clock, system reset and both MAC streams on the east edge
place_pins_from_table $::env(PIN_TABLE)

# The rate mux's clock path stands against the clk_fs and clk_fs2 pins, one site apart, with the
# sample scan mux behind it, and every other load of the two clock nets in the next rows. Wire on
# these nets shortens the high phase of clk_fs: 446 um of it left the narrowest high pulse at
# 3.992 ns at the slow corner, under the 4.0 ns limit. The cells are fixed and kept from repair,
# so that the rise and fall delays of the mux path still cancel.
proc pin_row {port} {
    set box [[$::block findBTerm $port] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    expr {int(floor(($y - $::core_y0) / $::row_height))}
}
proc place_chain {row names} {
    set x $::core_x0
    set y [expr {round(($::core_y0 + $row * $::row_height) * $::dbu)}]
    set orient ""
    foreach candidate [$::block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $y && [$box xMin] <= round($x * $::dbu)} { set orient [$candidate getOrient] }
    }
    if {$orient eq ""} { error "no row at [expr {$y / $::dbu}] um for the clock cells" }
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { error "no clock cell $name" }
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $::dbu)}] $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set x [expr {$x + [width_of $inst] + $::site_width}]
    }
}
proc other_loads {port gate} {
    set names {}
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {$name ne $gate} { lappend names $name }
    }
    lsort -dictionary $names
}

# Flops straight on a clock pin's net get a buffer of their own, which stands for their tree:
# sign-off wants a tree between every clock and its registers, and the tree builder leaves these
# nets alone.
proc buffer_registers {port} {
    set net [[$::block findBTerm $port] getNet]
    set registers {}
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} { lappend registers $iterm }
    }
    if {![llength $registers]} { return {} }
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] "${port}_register_buffer"]
    set branch [odb::dbNet_create $::block "${port}_registers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $branch
    }
    lsort -dictionary [lmap iterm $registers { [$iterm getInst] getName }]
}

# The sample scan mux's output falls later than it rises, by 29 ps at the slow corner, 19 ps at
# the typical and 12 ps at the fast one on a short wire. On the 64 fF of wire to the tree it was
# still 14 ps, which took the low pulse at the tree root to 3.992 ns against the 4.0 ns limit,
# since the half period of clk_fs is 4.0065 ns. A nand2_2 with its other input tied high and an
# inv_1 ahead of the mux fall faster than they rise by about as much at each corner, and the mux
# drives only a buf_8 beside it, which starts the tree, so that its load stays the one that the
# pair was sized for. Of the sizes tried in the switching simulation, these left the narrowest
# pulse at the tree root widest, 4.003 ns at the typical corner. The rate mux output ahead of the
# pair keeps its own balance.
proc new_cell {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "no cell $name of $master" }
    return $inst
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}
set mux [$block findInst u_smp_scan_mux.u_cell]
set rate_clock [[$mux findITerm A0] getNet]
set sample_clock [[$mux findITerm X] getNet]
set tie [new_cell sg13g2_tiehi smp_clock_balance_tie]
set balance_nand [new_cell sg13g2_nand2_2 smp_clock_balance_nand]
set balance_inv [new_cell sg13g2_inv_1 smp_clock_balance_inv]
set root [new_cell sg13g2_buf_8 smp_clock_root]
set tie_net [new_net smp_clock_balance_high]
set inverted [new_net smp_clock_balance_inverted]
set balanced [new_net smp_clock_balanced]
set mux_out [new_net smp_clock_mux_out]
[$tie findITerm L_HI] connect $tie_net
[$balance_nand findITerm B] connect $tie_net
[$balance_nand findITerm A] connect $rate_clock
[$balance_nand findITerm Y] connect $inverted
[$balance_inv findITerm A] connect $inverted
[$balance_inv findITerm Y] connect $balanced
[$mux findITerm A0] disconnect
[$mux findITerm A0] connect $balanced
[$mux findITerm X] disconnect
[$mux findITerm X] connect $mux_out
[$root findITerm A] connect $mux_out
[$root findITerm X] connect $sample_clock
foreach inst [list $tie $balance_nand $balance_inv $root] { $corner_group addInst $inst }

set fs_row [pin_row clk_fs]
set fs2_row [expr {max([pin_row clk_fs2], $fs_row + 1)}]
set gate_fs u_rate_mux.u_gate_fs.u_cell
set gate_fs2 u_rate_mux.u_gate_fs2.u_cell
set fs_registers [buffer_registers clk_fs]
set fs2_registers [buffer_registers clk_fs2]
place_chain $fs_row [list $gate_fs u_rate_mux.u_or.u_cell u_rate_mux.u_out_buf.u_nand u_rate_mux.u_out_buf.u_inv \
    smp_clock_balance_nand smp_clock_balance_inv u_smp_scan_mux.u_cell smp_clock_root]
place_chain $fs2_row [concat $gate_fs2 [other_loads clk_fs2 $gate_fs2] $fs2_registers]
place_chain [expr {$fs_row - 1}] [concat [other_loads clk_fs $gate_fs] $fs_registers]

save_stage
