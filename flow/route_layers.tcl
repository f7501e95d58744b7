# ==============================================================================
# route_layers.tcl  Signal layers and capacity of global routing
# ==============================================================================

# The SRAM channels are the crowded part, and they exit only through their
# mouths, mostly on the horizontal layers. A reduction of 0.65 on Metal2
# overflowed there, and 0.20 on Metal3 still left 188 gcells over after 20
# iterations, so every layer keeps most of its tracks. With the RTL changes
# after freeze, 0.10 on Metal3 and 0.05 on Metal5 left 59 edges over in the
# south-east pair channel, beside the grid's via stacks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00
