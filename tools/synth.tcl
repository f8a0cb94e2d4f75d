if {[llength $argv] < 5} {
    error "usage: gatesyn tools/synth.tcl TOP FILE_LIST SDC NETLIST CELLS.lib \[MORE.lib|TECH.lef|MORE.lef ...\]"
}
lassign $argv top file_list sdc netlist
set views [lrange $argv 4 end]
set stem [file rootname $netlist]

set_thread_count 4

# views in the order given, the cell library first since it sets the units
foreach view $views {
    switch -- [file extension $view] {
        .lib { read_liberty $view }
        .lef { read_lef $view }
        default { error "$view is neither Liberty nor LEF" }
    }
}

# flops with Q only, so that each one has a scan twin of the same pins; scan and hold cells
# come with the layout
set_dont_use {
    sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_antennanp sg13g2_fill_*
    sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay as written, so that sign-off pairs them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# Each reset synchronizer stays whole, its scan-mode bypass included: merged into the logic that a
# reset feeds, the bypass let a port reset reach clock-gate enables in functional mode.
set reset_syncs [get_cells -quiet {u_*_rst_sync}]
if {[llength $reset_syncs]} { set_dont_touch $reset_syncs }

synthesize -stages $stem.stages

report_results > $stem.results.rpt
report_cell_usage > $stem.cells.rpt
report_estimate -path_count 4 > $stem.paths.rpt
write_netlist $netlist
