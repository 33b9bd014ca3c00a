# Track use of each routing layer, for the per-layer capacitance estimate
# (flow/common/kit_layer_rc.tcl). Each figure is a routed wire's view of its
# layer: the global router's demand over its adjusted capacity in each gcell,
# averaged with each gcell weighted by its demand (scripts/track_use.py on the
# flow's route guides). M2 to M5 are from the partition of part-route-2,
# which holds most of those layers' wires; M6 and M7 from the top of
# top-route-2.
KIT_TRACK_USE := M2 0.81 M3 0.75 M4 0.45 M5 0.51 M6 0.73 M7 0.45 DEFAULT 0.50
