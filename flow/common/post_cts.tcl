# Port budgets against the built tree, then design-rule repair at the
# tree stage's slew and capacitance margins (SLEW_MARGIN, CAP_MARGIN from
# the kit's stage margins), then setup and hold repair
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] repair_design.tcl]
repair_design_helper

# Hold repair may use the kit's delay cells (HB*xp67), which the platform's
# *xp* pattern bars. Each gives several buffers' delay in one cell, so the
# macro inputs' 50 ps of hold and the ports' minimum input delay of 0 at
# the mean arrival are met with fewer cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper
detailed_placement
check_placement -verbose
