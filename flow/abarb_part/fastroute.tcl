# Global routing layers of abarb_part
# M2 loses more to the cells' pins and the rails' vias than the other layers,
# so it gets the largest reduction.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3-M5 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
