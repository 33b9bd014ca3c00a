# Net capacitance as the flow estimates it after global routing (OpenROAD)
#
# Reads the level's global-route database, routes it globally again with the
# level's own router settings (the database keeps the guides, which cannot be
# estimated from once read back), and writes the per-layer estimate that the
# flow's repair after global routing times with: each guide segment on its
# own layer, with that layer's resistance and capacitance from the kit.
set database $::env(RC_GRT_DATABASE)
set output $::env(RC_GRT_SPEF)

proc fail {message} {
  puts "FAIL net_caps_grt: $message"
  exit 1
}

foreach file [concat $database $::env(RC_LIBS) $::env(RC_LAYER_RC) $::env(RC_FASTROUTE_TCL)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    fail "no $name"
  }
}

foreach library $::env(RC_LIBS) {
  read_liberty $library
}
read_db $database
source $::env(RC_LAYER_RC)
source $::env(RC_FASTROUTE_TCL)
global_route -congestion_iterations 30
estimate_parasitics -global_routing -spef_file $output
if {![file exists $output]} {
  fail "no estimate written"
}
puts "net_caps_grt: wrote $output"
