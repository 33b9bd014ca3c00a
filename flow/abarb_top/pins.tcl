# Pin edges of abarb_top
#
# The lines come in at the spine's west end and the merged stream leaves at
# its east end. The capture bus enters and leaves level with the north row,
# where it crosses on M6. Ring, clocks, resets and test sit on the south edge
# around the middle channel, where core_clk starts its trunk to the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set part_master [[ord::get_db] findMaster abarb_part]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set row_channel [expr {($die_height - 2 * $part_height - $::env(SPINE_HEIGHT)) / 2}]
set spine_bottom [expr {$row_channel + $part_height}]
set spine_top [expr {$spine_bottom + $::env(SPINE_HEIGHT)}]
set north_top [expr {$spine_top + $part_height}]
set middle [expr {$die_width / 2}]

proc span {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# West edge
set_io_pin_constraint -region [span left [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]] \
  -pin_names [concat line_a_valid line_a_ready [port_names line_a_data*] \
                     line_b_valid line_b_ready [port_names line_b_data*]]
set_io_pin_constraint -region [span left [expr {$spine_top + 1}] [expr {$north_top - 1}]] \
  -pin_names [concat cap_in_valid [port_names cap_in_data*]]

# East edge
set_io_pin_constraint -region [span right [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]] \
  -pin_names [concat merge_valid merge_ready [port_names merge_data*]]
set_io_pin_constraint -region [span right [expr {$spine_top + 1}] [expr {$north_top - 1}]] \
  -pin_names [concat cap_out_valid [port_names cap_out_data*]]

# South edge
set_io_pin_constraint -region [span bottom [expr {$middle - 60}] [expr {$middle + 60}]] \
  -pin_names [concat core_clk ring_clk core_rst_n ring_rst_n [port_names ring_*] [port_names scan_*]]

# The placement stage places the pins again under these constraints, once
# the cells have places, with the same layers (IO_PLACER_H and IO_PLACER_V).
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks
