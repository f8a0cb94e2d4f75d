source [file dirname [info script]]/open_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each flop takes its scan twin, shift enable on scan_en; the scan input is joined when the
# chains are stitched. The twin has two pins more, so the flop is built anew under its own name.
set swapped 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_dfrbpq_*"] {
    set flop [$block findInst [get_full_name $cell]]
    set name [$flop getName]
    set scan_master [$db findMaster [string map {dfrbpq sdfrbpq} [[$flop getMaster] getName]]]
    set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $flop
    $twin rename $name
    incr swapped
}
puts "$swapped flops swapped to scan flops"

# no other register may stay outside the chains
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {[[$db findMaster $master] isBlock]} continue
    if {![string match sg13g2_sdfrbpq_* $master] && ![string match sg13g2_slgcp_* $master]} {
        error "[get_full_name $cell] ($master) has no scan twin"
    }
}

save_stage
