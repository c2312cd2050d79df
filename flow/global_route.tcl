# Metal2 carries the cell pins and Metal3 the RAM pin edges, so global routing leaves more of
# their tracks to detailed routing, which slows down badly on a crowded Metal2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
