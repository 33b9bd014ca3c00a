# Rows and taps of abarb_part
# Rows stop 2 um short of every macro, which is the macros' keep-out. A
# row piece under 2 um would hold little more than its two end taps, so it
# is dropped. Taps come every 25 um, well inside the kit's 30 um rule, and
# every row piece starts and ends with one, so the short rows beside the
# macros keep their taps too.
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x 2 -halo_width_y 2 -row_min_width 2

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 2
