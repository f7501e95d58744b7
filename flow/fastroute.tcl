# ==============================================================================
# fastroute.tcl  Signal layers and global-route capacity
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The placer reads this reduction too, so it stays uniform and moderate here.
# Per-layer values for routing belong to the global-route stage.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.30
