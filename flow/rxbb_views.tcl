set_thread_count 4

# one corner a session: with several loaded, every view gets the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
foreach view $::env(CORNER_LIBS) { read_liberty $view }
read_db $::env(STAGE_IN)

set out $::env(VIEW_DIR)
file mkdir $out

# abstract for chip integration: every layer that the top uses is closed to the chip's wires
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/rxbb.lef
}

# The model is written from the full-rate constraints without the port drivers, which it would
# count into every arc, and without the derates, which the chip puts on the model's arcs itself.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\M}]
set constraints $out/rxbb_$corner.sdc
set sink [open $constraints w]
puts $sink [join $kept \n]
close $sink

set ::clock_tree_built 1
read_sdc $constraints
read_spef $::env(SPEF)
write_timing_model -library_name rxbb_$corner -cell_name rxbb $out/rxbb_$corner.lib
