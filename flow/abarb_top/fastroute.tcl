# Global routing layers of abarb_top
# Signals use M2 to M7, and M6 and M7 cross the partitions. M2 loses more to
# the cells' pins and the rails' vias than the other layers. The spine's
# horizontal runs crowd M6 (1,153 of 1,349 overflow in a scratch route with
# 0.25 on M5 to M7), and M5 to M7 have few pins to reach, so they keep 90%
# of their tracks.
set_global_routing_layer_adjustment M2 0.40
# M4 keeps 85% of its tracks: the spine's horizontal runs overflowed M4 and
# M6 in top-route-3's first global route, and M4 has few pins to reach
# there (a scratch route of its tree database: 666 overflowing gcells after
# two passes with 0.15, against 1,206 with 0.25).
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10
set_routing_layers -clock M4-M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
