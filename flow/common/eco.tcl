# Post-route ECO: slew, capacitance and setup repair on the routed database
#
# Timing is read from the final extraction. Only new and resized cells move:
# every other instance is locked around the legalization, and the router
# rewires only the nets that the repair touched.
read_db $::env(ECO_DATABASE)
foreach lib $::env(ECO_LIB_FILES) {
  read_liberty $lib
}
# The database has its clock tree, so the constraints count the port budgets
# from the tree's mean arrival, as sign-off does; without the flag they count
# from an ideal clock and every port path is off by the insertion delay.
set ::clock_tree_built 1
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

# Without ECO_ROUTE the repair keeps every cell's footprint (threshold swaps
# and same-size variants), so no wire moves and no routing is needed.
set reroute [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)}]
if {!$reroute} {
  # Setup: along the worst path, the slowest LVT cell that has an SLVT twin
  # takes it, one cell at a time, until the path has ECO_SETUP_SPARE_PS
  # (5 ps unless set) to spare for the difference between this timing and
  # sign-off's. Delay cells stay, since hold needs them. The resizer's own
  # footprint-preserving repair crashed here without a repair_design before
  # it (signal 11 in RepairSetup), and repair_design would add buffers.
  set spare 5
  if {[info exists ::env(ECO_SETUP_SPARE_PS)]} {
    set spare $::env(ECO_SETUP_SPARE_PS)
  }
  for {set step 0} {$step < 50} {incr step} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $spare} break
    set best ""
    set best_delay -1
    set previous 0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      set delay [expr {$arrival - $previous}]
      set previous $arrival
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|ICG|HB|fake)} $master] || ![string match *_ASAP7_75t_L $master]} continue
      if {$delay > $best_delay} {
        set best_delay $delay
        set best $cell
      }
    }
    if {$best eq ""} break
    set master [get_property $best ref_name]
    regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin
    set twin_cell [get_lib_cells -quiet */$twin]
    if {[llength $twin_cell] == 0} break
    replace_cell $best [lindex $twin_cell 0]
    utl::info FLW 886 "eco: [get_full_name $best] $master to $twin for setup"
  }

  # Slew: the driver of each net over its limit takes its SLVT twin
  set report $::env(ECO_REPORT_DIR)/eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set drivers {}
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)/\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> load]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet [string trim [lindex $line 0]]]] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  close $channel
  foreach name [dict keys $drivers] {
    # A hardened block's output (a partition at the top) keeps its driver,
    # and the database escapes the brackets of a generated instance's name.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
    set twin_cell [get_lib_cells -quiet */$twin]
    if {[llength $twin_cell] == 0} continue
    replace_cell [get_cells $name] [lindex $twin_cell 0]
    utl::info FLW 885 "eco: $name $master to $twin for slew"
  }
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set over [regexp -all {VIOLATED} [read $channel]]
  close $channel
  utl::info FLW 884 "eco: footprint-preserving repair, setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, $over slew violations left"
  write_db $::env(ECO_OUTPUT)
  exit
}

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
