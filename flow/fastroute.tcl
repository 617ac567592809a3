# Signals on Metal2 to Metal5, the top metals carry only power
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
