# Abstract of abarb_part for one corner, from its placed database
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

# Partition constraints without port drivers
# write_timing_model adds the delay of a clock port's driving cell to every
# arc, so the partition's own SDC is read with set_driving_cell switched off.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PART_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name abarb_part_$corner $out_dir/abarb_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abarb_part.lef
}
