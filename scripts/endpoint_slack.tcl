# Setup slack of every endpoint at the slow corner, on estimated or extracted parasitics (OpenROAD)
set database $::env(SLACK_DATABASE)
set parasitics $::env(SLACK_PARASITICS)

proc fail {message} {
  puts "FAIL endpoint_slack: $message"
  exit 1
}

set inputs [concat $database $::env(SLACK_LIBS) $::env(SLACK_SDC) $::env(SLACK_LAYER_RC)]
if {$parasitics ne "estimate"} {
  lappend inputs $parasitics
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

read_db $database
foreach library $::env(SLACK_LIBS) {
  read_liberty $library
}

# Parasitics come first, so that the SDC's port budgets count from the
# tree's mean arrival with its wires.
source $::env(SLACK_LAYER_RC)
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

set table [open $::env(SLACK_OUT) w]
puts $table "endpoint,setup_slack_ps"
set count 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} continue
  puts $table [format "%s,%.2f" [get_full_name $pin] $slack]
  incr count
}
close $table
puts "endpoint_slack: $count constrained endpoints, worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
if {$count == 0} {
  fail "no constrained endpoint in $database"
}
