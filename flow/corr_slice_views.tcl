set_thread_count 4

# one corner a session: with several loaded, every view gets the slow corner's clock-to-output
set corner $::env(VIEW)
foreach view $::env(LEFS) { read_lef $view }
foreach view $::env(CORNER_LIBS) { read_liberty $view }
read_db $::env(STAGE_IN)

# abstract for the top: signal pins on the south edge, supply pins on the TopMetal1 straps, and
# every layer that the slice uses closed to the top's wires
set block [ord::get_db_block]
set south [[$block getDieArea] yMin]
foreach port [$block getBTerms] {
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    if {![llength [$port getBPins]]} { error "[$port getName] has no pin shape" }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$supply && $layer ne "TopMetal1"} { error "supply pin [$port getName] on $layer" }
            if {!$supply && [$shape yMin] != $south} { error "[$port getName] lies off the south edge" }
        }
    }
}
if {$::env(VIEW) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/corr_slice.lef
    exit
}

# The model is written from the flow's constraints without the port drivers, which it would
# count into every arc, and without the derates, which the top puts on the model's arcs itself.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\M}]
set constraints $::env(VIEW_DIR)/corr_slice_$corner.sdc
set sink [open $constraints w]
puts $sink [join $kept \n]
close $sink

set ::clock_tree_built 1
read_sdc $constraints
read_spef $::env(SPEF)
write_timing_model -library_name corr_slice_$corner -cell_name corr_slice $::env(VIEW_DIR)/corr_slice_$corner.lib
