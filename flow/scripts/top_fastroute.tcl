set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# over a bank the global router already halves M6, the layer above the bank's M5 obstruction, for fat vias, so M6
# takes no further reduction; its real tracks there serve the outer bank's nets
set_global_routing_layer_adjustment M6 0

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
