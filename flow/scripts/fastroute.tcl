# Routing layers and capacity

# Route signals on M2 to M7 and the clock trunks on M5 and M6
# Clock nets that reach register or macro pins take the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6

# Keep a quarter of each layer's tracks for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
