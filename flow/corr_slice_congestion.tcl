foreach view $::env(LEFS) { read_lef $view }
read_def $::env(DEF_IN)

# routing capacity as in the global route stage
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 $::env(METAL1_ADJUSTMENT)
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(UPPER_ADJUSTMENT)

global_route -allow_congestion -verbose

# The heat maps are filled only when the graphical interface is running, so this script is run
# with -gui and an offscreen display, and ends the program itself.
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
exit
