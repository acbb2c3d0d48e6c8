# ======================================================================
# global_route.tcl
# Layer capacities for global routing
# ======================================================================

# Metal2 carries most of the pin access under the rows and Metal3 the
# short hops along them, so their capacity is cut furthest. Metal4 and
# Metal5 run the long wires through the spine and the channel. At 0.5 and
# 0.4 on the lower two, one gcell edge at the mouth of the spine stayed a
# track over.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
