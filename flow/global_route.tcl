# Routing capacity by layer for global routing

# Pin access crowds Metal2, and a full Metal2 slows detailed routing most,
# so Metal2 and Metal3 keep more room free than the upper layers. These are
# set here and not in the floorplan, so that placement keeps its own.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
