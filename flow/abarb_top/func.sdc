# abarb_top constraints, in ps and fF
#
# The flow reads this file as it stands: functional clocks with scan_en left
# free, so that shift paths get hold repair too. Sign-off sets SIGNOFF_MODE,
# and shift.sdc sets constraint_mode before it sources this file.
if {![info exists constraint_mode]} {
  set constraint_mode flow
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set constraint_mode $::env(SIGNOFF_MODE)
  }
}

# Clocks
set core_period 1176
if {$constraint_mode eq "shift"} {
  set core_period 10000
}
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Functional mode holds scan_en low and shift mode holds it high, so each mode
# times only its own path through the scan muxes and clock gates.
if {$constraint_mode eq "func"} {
  # Functional mode holds scan_en low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$constraint_mode eq "shift"} {
  # Shift mode holds scan_en high
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow leaves scan_en free, so that both paths through the scan muxes
  # get hold repair. The enable itself changes only between shift and
  # capture, with the clocks slowed, and neither sign-off mode times it, so
  # the flow does not repair its fan-out to the functional period. Its hold
  # stays, so that its loads remain constrained endpoints.
  set_false_path -setup -from [get_ports scan_en]

  # The partition's views hold one table per arc, written from the late
  # path. Against flat timing of the routed partition (make abstract-check,
  # part-route-2) their outputs' clock-to-output reads up to 28.5 ps (SS) and
  # 17.4 ps (FF) late for hold, about 7% of the arc, and up to 16 ps early for
  # setup, about 4%. The flow therefore repairs the partitions' outputs with
  # their early arcs 7% faster and their late arcs 4% slower than the view,
  # on top of the 5% for variation, so that flat timing, which sign-off's
  # reading through the views does not replace, is met too.
  set_timing_derate -early -cell_delay [expr {0.95 * 0.93}] [get_cells -filter "ref_name == abarb_part" *]
  set_timing_derate -late -cell_delay [expr {1.05 * 1.04}] [get_cells -filter "ref_name == abarb_part" *]
}

# Loads and drivers
set clock_ports [get_ports {core_clk ring_clk}]
set data_inputs [all_inputs -no_clocks]
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Line A and line B
set line_inputs [get_ports {line_a_valid line_a_data[*] line_b_valid line_b_data[*]}]
set line_outputs [get_ports {line_a_ready line_b_ready}]
set_input_delay {*}$core_outside -max 530 $line_inputs
set_input_delay {*}$core_outside -min 0 $line_inputs
set_output_delay {*}$core_outside -max 530 $line_outputs
set_output_delay {*}$core_outside -min 0 $line_outputs

# Merged stream
set merge_inputs [get_ports merge_ready]
set merge_outputs [get_ports {merge_valid merge_data[*]}]
set_input_delay {*}$core_outside -max 470 $merge_inputs
set_input_delay {*}$core_outside -min 0 $merge_inputs
set_output_delay {*}$core_outside -max 470 $merge_outputs
set_output_delay {*}$core_outside -min 0 $merge_outputs

# Capture bus
set capture_inputs [get_ports {cap_in_valid cap_in_data[*]}]
set capture_outputs [get_ports {cap_out_valid cap_out_data[*]}]
set_input_delay {*}$core_outside -max 590 $capture_inputs
set_input_delay {*}$core_outside -min 0 $capture_inputs
set_output_delay {*}$core_outside -max 590 $capture_outputs
set_output_delay {*}$core_outside -min 0 $capture_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan
# Chains 0 to 7 shift on core_clk and chain 8 on ring_clk. The tester gets
# 30% of the core period at each end.
set scan_budget [expr {0.3 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Asynchronous resets
# Each reset enters its own two-flop synchronizer, so it has no budget. It is
# bounded to one functional core period from the pin and never checked for
# hold.
set crossing_bound 1176
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock crossings
# The clocks are asynchronous and meet only in the ring nodes' handshakes,
# whose request and acknowledge go through two-flop synchronizers and whose
# frame and read data hold still while they cross. Each way is bounded to one
# functional core period, in both modes, and never checked for hold.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
