set_thread_count 4

# one corner a session: with several loaded, every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memory_corner.lib
read_db $::env(SLICE_DB)

set out $::env(VIEW_DIR)
file mkdir $out

# abstract: every layer that the slice uses is closed to the top's wires
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/corr_slice.lef
}

# the slice's full-rate constraints without its port drivers, which write_timing_model would
# count into every arc and so hide hold at the top
set source [open $::env(SLICE_SDC)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set constraints $out/corr_slice_$corner.sdc
set sink [open $constraints w]
puts $sink [join $kept \n]
close $sink
read_sdc $constraints

source $::env(RC_FILE)
estimate_parasitics -placement
write_timing_model -library_name corr_slice_$corner -cell_name corr_slice $out/corr_slice_$corner.lib
