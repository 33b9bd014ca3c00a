# abarb_part constraints in ps and fF, for the flow, func and, through
# shift.sdc, shift
if {![info exists sdc_mode]} {
  set sdc_mode flow
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  }
}
source /opt/signoff/sdc.tcl

# Clocks
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1176
}
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register-file models have a typical view only, so their own
# delays carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Mode
# Functional mode holds scan_en low and shift mode holds it high, so each
# mode times only its own path through the scan muxes and clock gates.
if {$sdc_mode eq "func"} {
  # Functional mode holds scan_en low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode holds scan_en high
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow leaves scan_en free, so that both paths through the scan muxes
  # get hold repair. The enable itself changes only between shift and
  # capture, with the clocks slowed, and neither sign-off mode times it, so
  # the flow does not repair its fan-out to the functional period. Its hold
  # stays, so that its loads remain constrained endpoints.
  set_false_path -setup -from [get_ports scan_en]
}

# Port groups
set core_inputs [get_ports {line_a_valid line_a_data[*] line_b_valid line_b_data[*] out_credit core_rst time_hold time_stop scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {line_a_credit line_b_credit out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[4]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[4]}]

# Drivers and loads
# A spine buffer drives each input, the clocks included, and about 60 um of
# top wiring loads each output.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $core_inputs $ring_inputs [get_ports {ring_rst core_clk ring_clk part_index[*]}]]
set_load 10 [concat $core_outputs $ring_outputs]

# Fanout bound
# On part-route-4, every net that routed to over 80% of the slew limit had
# 32 loads or more, and such nets' slew grew up to 2.05 times from the
# placement estimate to the extraction, beyond the placement stage's slew
# margin (Parasitics and stage margins, Fanout). The repairs split them.
set_max_fanout 31 [current_design]

# Port budgets, from the top floorplan
# The partition's south edge faces the spine. Its inputs come from the top's
# broadcast register in the spine and its outputs go to its own merge buffer
# there, so every core-clock port path is one register in the spine and one
# register at the partition's pin edge.
#   Input (top part): clock to Q of the broadcast register (about 50), a
#   repeated M6/M7 run from the middle of the spine to the farthest pin,
#   1.5 partition pitches plus half an edge and half the spine, about 240 um
#   (about 130), and the fan-out to the partitions of its column (about 40,
#   set with one register for all partitions; since the broadcast registers
#   once for each column, a register feeds two partitions). That is about
#   220 ps. With room for detours in the crowded spine, the top gets 600 ps
#   (51% of the period) and the partition keeps 576 ps, less uncertainty, for
#   its port buffer, the input FIFO's write and setup.
#   Output (top part): at most 80 um from the pin to the partition's merge
#   buffer in the spine (about 50), its write select (about 50) and setup
#   (about 30). The top gets 500 ps and the partition keeps 676 ps for clock
#   to Q of its output register and the port buffer.
#   Minimum delays: an input changes no earlier than a fast clock to Q
#   (25 ps). An output is held to the top register's edge (0 ps).
#   Ring ports: the ring crosses the die between neighbouring nodes on the
#   10 ns ring clock, and takes the top's 4 ns ring budget each way.
#   ring_rst comes from the top's ring reset register in the spine like a
#   core input and gets the same 600 ps. It also enters the core-side
#   synchronizer of the ring node, whose crossing bound of one core period
#   counts this input delay.
#   Scan ports: scan_in and scan_out are timed like the data ports of their
#   chain's clock, and scan_en like the core inputs.
# All budgets count from the mean clock arrival at the partition's registers.

# Core-clock ports
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 600 $core_inputs
set_input_delay {*}$core_outside -min 25 $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring-clock ports
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 25 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_input_delay {*}$ring_outside -max 600 [get_ports ring_rst]
set_input_delay {*}$ring_outside -min 25 [get_ports ring_rst]

# Partition index
# The index is tied to a constant per copy at the top, so it never changes.
# It feeds the ring node's address compare and the IDENT register, and is
# timed against ring_clk, the slower of the two, with the core budget. Into
# core_clk it then falls under the crossing bound below.
set_input_delay {*}$ring_outside -max 600 [get_ports {part_index[*]}]
set_input_delay {*}$ring_outside -min 25 [get_ports {part_index[*]}]

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Each crossing is a synchronized request or
# acknowledge, or data that the handshake holds still. Every crossing is
# bounded to one core period, so the held data has settled before the
# synchronized strobe that samples it, and its hold check is dropped, since
# it has no meaning between unrelated edges.

# Ring to core bound, as above
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring bound, as above
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check from ring_clk into core_clk, as above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check from core_clk into ring_clk, as above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
