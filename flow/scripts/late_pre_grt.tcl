# Routing layers and capacity before global route

set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top -clock M4-$top
set_global_routing_layer_adjustment M2-$top 0.25
