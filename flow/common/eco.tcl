# Post-route ECO: slew, capacitance and setup repair on the routed database
#
# Timing is read from the final extraction. Only new and resized cells move:
# every other instance is locked around the legalization, and the router
# rewires only the nets that the repair touched.
read_db $::env(ECO_DATABASE)
foreach lib $::env(ECO_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
utl::info FLW 881 "eco: before, setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold WNS [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0

# Only what the repair made or resized moves
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 882 "eco: [llength $moved] cells new or resized"

# Rewire the nets whose pins changed or moved
set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
utl::info FLW 883 "eco: after (global-route estimate), setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
write_db $::env(ECO_OUTPUT)
