# the layout tool's own commands, under the names that the layout scripts call

proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

proc check_routed_wiring {} {
    check_wiring
}

# Setup and hold on extracted wires, with the changed nets routed again. The tool's own antenna
# repair after each round is kept, and the layout scripts check the result once more.
proc repair_after_route {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# Detailed routing of the few nets of a metal-only ECO. The router's own antenna cure and its
# timing-driven repeaters would add cells, so both are left out and the finish checks antennas.
proc route_eco_nets {bottom top report} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -skip_antennas -no_timing \
        -output_drc $report -verbose 1
}
