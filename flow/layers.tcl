# Routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate the crowded lower layers
# Metal2 carries the cells' pin access and Metal3 most of the short wiring, so their capacity is
# cut hardest to keep the router's congestion out of detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
