# Abstract of abarb_part for one corner
#
# Run once per corner, in a session of its own: with several corners loaded,
# write_timing_model gives every view the slow clock-to-output.
set corner $::env(PART_CORNER)
set out_dir $::env(PART_VIEWS_DIR)

read_db $::env(PART_DATABASE)
foreach lib $::env(PART_LIB_FILES) {
  read_liberty $lib
}
source $::env(KIT_DIR)/layer_rc.tcl

# A database with a clock tree is timed with propagated clocks, and the
# partition's SDC then counts its port budgets from the tree's mean arrival.
set has_tree [expr {[info exists ::env(PART_CLOCK_TREE)] && $::env(PART_CLOCK_TREE)}]
if {$has_tree} {
  set ::clock_tree_built 1
}

# Partition constraints without port drivers, in the flow's mode, so that
# the views keep the scan paths for the top's shift mode
# write_timing_model adds the delay of a clock port's driving cell to every
# arc, so the partition's own SDC is read with set_driving_cell switched off.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(PART_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

if {[info exists ::env(PART_SPEF)] && $::env(PART_SPEF) ne ""} {
  read_spef $::env(PART_SPEF)
} else {
  estimate_parasitics -placement
}
if {$has_tree} {
  set_propagated_clock [all_clocks]
}

# Mean insertion delay of each clock, before the source latency is cleared
set insertion {}
foreach clock {core_clk ring_clk} {
  dict set insertion $clock [expr {$has_tree ? [mean_clock_arrival $clock] : 0.0}]
  puts "part_views.tcl: $corner $clock mean insertion [dict get $insertion $clock] ps"
}
set_clock_latency -source 0 [all_clocks]

set lib_file $out_dir/abarb_part_$corner.lib
write_timing_model -library_name abarb_part_$corner $lib_file

# Clock insertion delay for the top's clock tree
# The top's tree builder balances a block's clock pin by its clock tree
# paths. write_timing_model gives them as the earliest and latest register,
# and the latest can be a lone late sink, so both are set to the mean
# arrival that the port budgets count from.
set channel [open $lib_file]
set text [read $channel]
close $channel
foreach clock {core_clk ring_clk} {
  set delay [format %.3f [dict get $insertion $clock]]
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    utl::error FLW 861 "part_views.tcl: no pin group for $clock in $lib_file"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set group [string range $text $start [expr {$end - 1}]]
  if {[regexp -all {clock_tree_path} $group] != 2} {
    utl::error FLW 862 "part_views.tcl: $clock has no pair of clock tree paths in $lib_file"
  }
  regsub -all {values\("[-0-9.e]+"\)} $group "values(\"$delay\")" group
  set text [string replace $text $start [expr {$end - 1}] $group]
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abarb_part.lef
}
