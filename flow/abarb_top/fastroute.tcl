# Global routing layers of abarb_top
# Signals use M2 to M7, and M6 and M7 cross the partitions. M2 loses more to
# the cells' pins and the rails' vias than the other layers.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
