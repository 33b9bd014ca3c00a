# Setup and hold of the partition on one SPEF at one corner (OpenROAD)
set database $::env(COUPLING_DATABASE)
set spef $::env(COUPLING_SPEF)
set out $::env(COUPLING_OUT)

proc fail {message} {
  puts "FAIL m6_timing: $message"
  exit 1
}

foreach file [concat $database $spef $::env(COUPLING_SDC) $::env(COUPLING_LIBS)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {![info exists ::env(SIGNOFF_MODE)]} {
  fail "SIGNOFF_MODE is not set, so the SDC would take its flow mode"
}

foreach library $::env(COUPLING_LIBS) {
  read_liberty $library
}
read_db $database

# Parasitics come first, so that the SDC's port budgets count from the
# tree's mean arrival with its wires.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(COUPLING_SDC)
set_propagated_clock [all_clocks]

# An unannotated net would be timed without wires
set missing 0
foreach net [get_nets *] {
  if {[sta::Net_is_power $net] || [sta::Net_is_ground $net]} continue
  if {[llength [get_pins -quiet -of_objects $net]] < 2} continue
  if {[$net wire_capacitance [sta::cmd_scene] max] == 0.0} {
    incr missing
  }
}

# Endpoint slack
set figures [open $out.txt w]
foreach {side property} {setup slack_max hold slack_min} {
  set count 0
  set failing 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    incr count
    if {$slack < 0} {
      incr failing
    }
  }
  set worst [expr {[sta::worst_slack_cmd [expr {$side eq "setup" ? "max" : "min"}]] * 1e12}]
  puts $figures [format "%s_worst_ps %.1f" $side $worst]
  puts $figures "${side}_failing $failing"
  puts $figures "${side}_endpoints $count"
  if {$count == 0} {
    fail "no constrained endpoint for $side in $database"
  }
}
puts $figures "nets_without_wire_cap $missing"
close $figures
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out.hold.rpt

# Wire capacitance of every net, for the comparison of covers
set caps [open $out.caps.csv w]
puts $caps "net,wire_ff"
foreach net [get_nets *] {
  puts $caps [format "%s,%.5f" [string map {\\ ""} [get_full_name $net]] \
    [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]
}
close $caps
puts "m6_timing: [exec cat $out.txt]"
