# Routing layers and capacity before global route

set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top -clock M4-$top
foreach {layer adjustment} $::env(PFD_LAYER_ADJUST) {
  if { [string range $layer 1 end] <= [string range $top 1 end] } {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
