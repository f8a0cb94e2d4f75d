source [file dirname [info script]]/open_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the rate mux and the reset synchronizers stay out of the chains, so that shifting never
# disturbs the clock select or a reset
proc kept_out {name} {
    foreach pattern $::env(NONSCAN) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# every other flop takes its scan twin, shift enable on scan_en; the scan input is joined when
# the chains are stitched. The twin has two pins more, so the flop is built anew under its name.
set swapped 0
set kept {}
foreach flop [$block getInsts] {
    set master [[$flop getMaster] getName]
    if {![string match sg13g2_dfrbpq_* $master]} continue
    set name [$flop getName]
    if {[kept_out $name]} {
        lappend kept $name
        continue
    }
    set twin [odb::dbInst_create $block [$db findMaster [string map {dfrbpq sdfrbpq} $master]] "${name}_scan"]
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    [$twin findITerm SCE] connect $scan_enable
    set group [$flop getGroup]
    odb::dbInst_destroy $flop
    if {$group ne "NULL"} { $group addInst $twin }
    $twin rename $name
    incr swapped
}
puts "$swapped flops swapped to scan flops, [llength $kept] kept out:"
foreach name [lsort $kept] { puts "  $name" }

# no other register may be left out
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[[[$block findInst $name] getMaster] isBlock]} continue
    set master [get_property $cell ref_name]
    if {[string match sg13g2_sdfrbpq_* $master] || [string match sg13g2_*lgcp_1 $master] || [kept_out $name]} continue
    error "$name ($master) has no scan twin"
}

save_stage
