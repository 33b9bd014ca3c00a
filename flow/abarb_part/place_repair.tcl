# Setup repair after detailed placement, to the placement stage's margin
# The stock detailed placement reads the platform's RC, so the kit's is read
# again first.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(PART_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 831 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
global_connect

# Placed timing at the slow corner
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
