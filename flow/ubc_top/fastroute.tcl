# Global routing resources

# Clock nets that reach no register or macro pin (the trunk, the feeds and
# the upper levels of the trees) run on the two top signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Pin access crowds Metal2 and Metal3, so the router is given less of them
# and the long buses of the strip go up to Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

