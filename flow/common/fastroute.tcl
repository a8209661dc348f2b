# The engine keeps a third of Metal2 and Metal3 in hand for pin access
# among its dense cells. The top's cells fill half of the spine, while the
# engines' 900 port nets and the frame bus crowd the spine and the middle
# channels, so the top keeps less in hand.
if {$::env(DESIGN_NAME) eq "ace_top"} {
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.15
    set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05
} else {
    set_global_routing_layer_adjustment Metal2 0.45
    set_global_routing_layer_adjustment Metal3 0.35
    set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(ACE_CLOCK_LAYERS)]} {
    set_routing_layers -clock $::env(ACE_CLOCK_LAYERS)
}
