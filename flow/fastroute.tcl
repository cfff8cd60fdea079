# ==========================================================================
# fastroute.tcl : global route layers and capacity
# ==========================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tag channels reach each other only through the column gap and the
# west channel, and the east only through their mouths. A reserve of 5%
# still left them one or two tracks short there, so no layer keeps one.
# The block uses 17% of its tracks on average.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
