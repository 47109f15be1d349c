# Wire estimates and routing layers

source $::env(PLATFORM_RC)
set_routing_layers -signal $signal_layers

# Metal2 and Metal3 carry most of the pins' access, so they are derated most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
