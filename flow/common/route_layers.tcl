# ==============================================================================
# route_layers.tcl: global-route capacity per layer
# ==============================================================================

# Metal2 holds the pin access of every cell and Metal3 the short hops above
# it, so both lose a share of their tracks. The placer reads these too.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
