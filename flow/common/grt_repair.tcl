# Design-rule repair on the final global routes (POST_GLOBAL_ROUTE_TCL)
#
# The stage's repair reads the routes as they stand before its own
# incremental reroute, which then detours some nets. On top-route-6 the
# global route estimate of the stage's final routes had 36 pins over the
# slew limit at SS, among them the inverters after the broadcast copies'
# scan flops (an INVx1 drove 31 fF to its column's two partition pins: 392 ps
# against 320), and sign-off found 53 on the routed design. repair_design on
# that estimate cleared all 36 (the inverter became an INVx2, 172 ps). So
# the repair runs again on the final routes with the stage's margins, and
# again after each of its own reroutes while the estimate holds a violation,
# three rounds at most; the count that remains is written to the log.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -global_routing
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 880 "grt_repair.tcl: round $round, $slew slew and $cap capacitance violations on the final routes"
  # The first round repairs in any case, for the nets within the margins
  if {$round > 1 && $slew == 0 && $cap == 0} break
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing
utl::info FLW 881 "grt_repair.tcl: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations remain on the final routes"
