source [file dirname [info script]]/open_design.tcl

set block [ord::get_db_block]

# supplies; the memories' array supply runs from VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, Metal5 and TopMetal1 straps over the band and its memories, TopMetal2 straps
# over the whole die as the block's supply pins; over the slices only TopMetal2 is free
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(METAL5_WIDTH) -pitch $::env(METAL5_PITCH) \
    -offset $::env(METAL5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOPMETAL1_WIDTH) -pitch $::env(TOPMETAL1_PITCH) \
    -offset $::env(TOPMETAL1_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOPMETAL2_WIDTH) -pitch $::env(TOPMETAL2_PITCH) \
    -offset $::env(TOPMETAL2_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the memories' supply pins stand upright on Metal4 and meet the Metal5 straps over them
set memories {}
set slices {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[string match RM_IHPSG13_* [$master getName]]} {
        lappend memories [$master getName]
    } else {
        lappend slices [$master getName]
    }
}
define_pdn_grid -name memory -macro -cells [lsort -unique $memories] -halo $::env(MACRO_HALO) \
    -voltage_domains CORE
add_pdn_connect -grid memory -layers {Metal4 Metal5}

# the slices' TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name slice -macro -cells [lsort -unique $slices] -halo $::env(MACRO_HALO) \
    -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

pdngen

# every supply pin on its net, and each net one connected grid
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage
