# Placed timing of abarb_top at the slow corner, with the partition's abstract
#
# Paths inside the partitions are not in this view: the abstract gives only
# their port arcs.
read_db $::env(PLACE_DATABASE)
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $::env(PART_VIEWS)/abarb_part_slow.lib
source $::env(KIT_DIR)/layer_rc.tcl
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set report [open $::env(REPORT_DIR)/place_timing_slow.rpt w]
set block [ord::get_db_block]
set cells 0
set taps 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "abarb_part"} {
    incr partitions
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    incr taps
  } elseif {![$master isFiller]} {
    incr cells
  }
}
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
puts $report "cells $cells"
puts $report "taps $taps"
puts $report "partitions $partitions"
puts $report "setup_wns_ps [picoseconds [sta::worst_slack_cmd max]]"
puts $report "setup_tns_ps [picoseconds [sta::total_negative_slack_cmd max]]"
puts $report "hold_wns_ps [picoseconds [sta::worst_slack_cmd min]]"
close $report

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(REPORT_DIR)/place_paths_slow.rpt
report_tns -digits 1
report_wns -digits 1
puts [exec cat $::env(REPORT_DIR)/place_timing_slow.rpt]
