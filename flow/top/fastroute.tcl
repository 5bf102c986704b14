# Top global routing layers

# Every wire between the slices and the east column crosses the strips and the middle channel,
# on M2, M4 and M6 alone, so the upper layers keep more of their tracks than the platform's
# 25%. Their wires there are long and straight, which detailed routing fills well.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

