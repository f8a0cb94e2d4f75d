source [file dirname [info script]]/open_design.tcl

set block [ord::get_db_block]

# supplies; the array supply of the memory runs from VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on Metal1 and TopMetal1 straps, which are the supply pins of the slice. Metal5 straps
# over the rows would run alongside the rails, which the grid builder refuses as unrepaired
# channels, so Metal5 serves the memory alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOPMETAL1_WIDTH) -pitch $::env(TOPMETAL1_PITCH) \
    -offset $::env(TOPMETAL1_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the memory's supply pins stand upright on Metal4, crossed by Metal5 straps that the
# TopMetal1 straps feed
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories [[$inst getMaster] getName] }
}
define_pdn_grid -name memory -macro -cells [lsort -unique $memories] -halo $::env(MACRO_HALO) \
    -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width $::env(METAL5_WIDTH) -pitch $::env(METAL5_PITCH) \
    -offset $::env(METAL5_OFFSET)
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net, and each net one connected grid
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage
