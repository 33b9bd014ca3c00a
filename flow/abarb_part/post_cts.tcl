# Port budgets against the built tree, then setup and hold repair
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(PART_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
