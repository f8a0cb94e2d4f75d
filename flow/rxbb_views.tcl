set_thread_count 2

# abstract for chip integration: every layer that the top uses is closed to the chip's wires
if {[info exists ::env(ABSTRACT_LEF)]} {
    read_db $::env(STAGE_IN)
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
    exit
}

# one corner a session: with several loaded, every view gets the slow corner's clock-to-output
foreach view $::env(CORNER_LIBS) { read_liberty $view }
read_db $::env(STAGE_IN)

# The model is written from the mode's hand-off constraints without the port drivers, which it
# would count into every arc, and without the derates, which the chip puts on the model's arcs
# itself. The file is split into whole commands, since the writer continues long ones on new lines.
set source [open $::env(HANDOFF_SDC)]
set commands {}
set command ""
foreach line [split [read $source] \n] {
    append command $line \n
    if {[string index $line end] ne "\\" && [info complete $command]} {
        lappend commands $command
        set command ""
    }
}
close $source
set kept [lsearch -all -inline -not -regexp $commands {^\s*(set_driving_cell|set_timing_derate)\M}]
set constraints $::env(MODEL_SDC)
set sink [open $constraints w]
puts -nonewline $sink [join $kept ""]
close $sink

read_sdc $constraints
read_spef $::env(SPEF)
write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name rxbb $::env(MODEL_LIB)
