set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(ACE_CLOCK_LAYERS)]} {
    set_routing_layers -clock $::env(ACE_CLOCK_LAYERS)
}
