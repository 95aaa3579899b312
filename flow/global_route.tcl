# routing layers: signals on M2 to M7, clocks from M4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity held back per layer; M2 loses most to the cell pins and the rails,
# M5 and M6 to the supply straps
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.30
set_global_routing_layer_adjustment M7 0.20

set_wire_rc -clock -layer M5
