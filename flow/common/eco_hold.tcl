# Post-route ECO on the final extraction at SS, TT and FF: slew and hold by threshold swaps
#
# The rerouting ECO (eco_route.tcl) repairs hold and slew on its first
# extraction, and detailed routing then moves wires again. On top-route-12
# sign-off read one endpoint 0.122 ps short of hold at FF (the ring head's
# port register into its node register, ring_clk), with every cell of the
# data path already in the slower threshold (LVT). This round only swaps a
# cell for its threshold twin, which keeps the footprint, the pins and every
# wire, so nothing is placed or routed again and its reading is the one
# that sign-off sees. Of the library's other drive strengths only
# CKINVDCx11 and x12 share a footprint and pins, so no cell is resized.
#
# The round closes to the working margins of doc/parasitics.rst (Working
# margins at the top's final stage), which a rebuild on another machine must
# still meet:
# - slew: every driver of a net with a pin over ECO_SLEW_LIMIT_PS takes its
#   SLVT twin, worst net first;
# - hold: for each endpoint under ECO_HOLD_TARGET_PS at any of the three
#   corners, a data-path cell in SLVT takes its LVT twin (a slower data
#   path), and a clock buffer or gate that clocks the capturing register but
#   not the launching one, from the register towards the root, takes its
#   SLVT twin (an earlier capture edge).
# A swap stays only if it gains on its own aim (the net's slew, or the
# endpoint and the total shortfall against the hold target), no corner's
# worst hold falls below the lower of its value before and the target, the
# shortfall against the hold target does not grow, setup WNS at SS stays at
# least the lower of its value before and ECO_SETUP_FLOOR_PS, and neither
# the pins over the working slew limit nor the capacitance violations grow.
# Otherwise it is undone. A cell of a partition (a hardened block) is never
# touched.
read_db $::env(ECO_DATABASE)
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  set name ECO_[string toupper $corner]_LIB_FILES
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 901 "eco_hold: $name is not set"
  }
  foreach lib $::env($name) {
    read_liberty -corner $corner $lib
  }
}
# As in eco.tcl: port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Targets, in the libraries' unit (ps)
set target 3.0
if {[info exists ::env(ECO_HOLD_TARGET_PS)]} {
  set target $::env(ECO_HOLD_TARGET_PS)
}
set setup_floor 20.0
if {[info exists ::env(ECO_SETUP_FLOOR_PS)]} {
  set setup_floor $::env(ECO_SETUP_FLOOR_PS)
}
set slew_limit 320.0
if {[info exists ::env(ECO_SLEW_LIMIT_PS)]} {
  set slew_limit $::env(ECO_SLEW_LIMIT_PS)
}
# The working limit binds every pin during the round. The partitions' pins
# have no limit of their own and are left out of the slew figures.
set_max_transition $slew_limit [current_design]
set block [ord::get_db_block]

# Hold figures of a corner: the worst slack and the total shortfall against
# the target, over every endpoint under it
proc hold_figures {corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set shortfall 0.0
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $::target] {
    set shortfall [expr {$shortfall + $::target - [get_property $end slack]}]
  }
  return [list $worst $shortfall]
}

proc setup_wns {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

set ::block_masters [dict create]
proc block_pin {pin} {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![dict exists $::block_masters $ref]} {
    set master [[ord::get_db] findMaster $ref]
    dict set ::block_masters $ref [expr {$master ne "NULL" && [$master isBlock]}]
  }
  return [dict get $::block_masters $ref]
}

# {pin slew} of each library cell pin over the working limit, worst first
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> name limit slew]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [block_pin $pin]} continue
    lappend found [list $name $slew]
  }
  return [lsort -real -decreasing -index 1 $found]
}

# The worst slew over the library cells' pins, read under half the working
# limit
proc worst_slew {} {
  set_max_transition [expr {$::slew_limit / 2}] [current_design]
  set slews [slew_violations]
  set_max_transition $::slew_limit [current_design]
  if {![llength $slews]} {
    return "none over [format %.0f [expr {$::slew_limit / 2}]] ps"
  }
  lassign [lindex $slews 0] name slew
  return "[format %.1f $slew] ps at $name"
}

proc figures {} {
  set figures {}
  foreach corner $::corners {
    lassign [hold_figures $corner] worst shortfall
    dict set figures $corner $worst
    dict set figures shortfall_$corner $shortfall
  }
  dict set figures setup [setup_wns]
  set slews [slew_violations]
  dict set figures slew_pins [llength $slews]
  set excess 0.0
  foreach entry $slews {
    set excess [expr {$excess + [lindex $entry 1] - $::slew_limit}]
  }
  dict set figures slew_excess $excess
  dict set figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}

proc figures_text {figures} {
  set text {}
  foreach corner $::corners {
    lappend text "$corner [format %.3f [dict get $figures $corner]]"
  }
  return "hold WNS [join $text {, }] ps, setup WNS [format %.1f [dict get $figures setup]] ps,\
    [dict get $figures slew_pins] pins over [format %.0f $::slew_limit] ps,\
    [dict get $figures capacitance] capacitance violations"
}

proc shortfall {figures} {
  set total 0.0
  foreach corner $::corners {
    set total [expr {$total + [dict get $figures shortfall_$corner]}]
  }
  return $total
}

# The checks that every swap must pass, on top of its own gain
proc keeps_the_rest {before after} {
  foreach corner $::corners {
    if {[dict get $after $corner] < min([dict get $before $corner], $::target)} {
      return 0
    }
  }
  if {[shortfall $after] > [shortfall $before] + 1e-6} {
    return 0
  }
  if {[dict get $after setup] < min([dict get $before setup], $::setup_floor)} {
    return 0
  }
  if {[dict get $after slew_pins] > [dict get $before slew_pins]} {
    return 0
  }
  return [expr {[dict get $after capacitance] <= [dict get $before capacitance]}]
}

# Hold slack (ps) of one endpoint at one corner
proc end_slack {pin corner} {
  set end [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
  if {$end eq ""} {
    return ""
  }
  return [get_property $end slack]
}

# A timing cell that may be swapped: not a hardened block, not a port
proc swappable {cell} {
  set inst [sta::sta_to_db_inst $cell]
  return [expr {$inst ne "NULL" && ![[$inst getMaster] isBlock]}]
}

# A cell's pin by its library pin name
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# Clock cells from a register's clock pin towards the root, through
# buffers, inverters and clock gates, up to a port or a hardened block
proc clock_cells {register} {
  set cells {}
  set pin [cell_pin $register CLK]
  while {$pin ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![swappable $cell]} break
    lappend cells $cell
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set pin [cell_pin $cell CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set pin [cell_pin $cell A]
    } else {
      break
    }
  }
  return $cells
}

proc twin {master from to} {
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin]} {
    return ""
  }
  set lib_cell [get_lib_cells -quiet */$twin]
  if {[llength $lib_cell] == 0} {
    return ""
  }
  return [lindex $lib_cell 0]
}

# Candidate swaps for one hold path: {cell twin reason}
proc candidates {end} {
  set found {}
  # Data path: SLVT cells after the launch point
  set first 1
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {$first} {
      set first 0
      continue
    }
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {![swappable $cell]} continue
    set twin [twin [get_property $cell ref_name] SL L]
    if {$twin ne ""} {
      lappend found [list $cell $twin "data path"]
    }
  }
  # Capture clock: cells that clock the capturing register and not the
  # launching one. An output port has no capture clock in the layout, and an
  # input port's budget follows the mean clock arrival of the port
  # registers, so an earlier capture edge there gains only in the session
  # that made it: on the global-route database of release 2.0's rebuild on
  # the Intel machine (a scratch trial on the placement estimate), a line B
  # input read +16.1 ps at FF after such swaps and -1.2 ps in a fresh
  # session.
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
    return $found
  }
  set launch [get_cells -of_objects $start_pin]
  set capture [get_cells -of_objects $end_pin]
  if {![swappable $launch] || ![swappable $capture]} {
    return $found
  }
  set launch_names [lmap cell [clock_cells $launch] {get_full_name $cell}]
  foreach cell [clock_cells $capture] {
    if {[get_full_name $cell] in $launch_names} break
    set twin [twin [get_property $cell ref_name] L SL]
    if {$twin ne ""} {
      lappend found [list $cell $twin "capture clock"]
    }
  }
  return $found
}

set start [figures]
utl::info FLW 902 "eco_hold: before, [figures_text $start]; worst slew [worst_slew]"
set swaps 0
set tried {}

# Slew
# The driver of each net over the working limit takes its SLVT twin, worst
# net first. A faster driver also shortens the hold paths through it, which
# the checks above guard. A driver that is already SLVT, or a partition's
# output, has no footprint-keeping remedy and is listed.
set figures $start
foreach entry [slew_violations] {
  lassign $entry name slew
  set slew [get_property [get_pins $name] slew_max]
  if {$slew <= $slew_limit} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {![llength $net]} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set cell_name [get_full_name $cell]
  if {[dict exists $tried $cell_name]} continue
  dict set tried $cell_name 1
  set master [get_property $cell ref_name]
  set twin [expr {[swappable $cell] ? [twin $master L SL] : ""}]
  if {$twin eq ""} {
    utl::info FLW 907 "eco_hold: $name [format %.1f $slew] ps, its driver $cell_name ($master) has no twin to take"
    continue
  }
  replace_cell $cell $twin
  set after [figures]
  set new_slew [get_property [get_pins $name] slew_max]
  if {$new_slew < $slew && [dict get $after slew_excess] < [dict get $figures slew_excess] && [keeps_the_rest $figures $after]} {
    incr swaps
    utl::info FLW 908 "eco_hold: $cell_name $master to [get_name $twin] (slew of $name [format %.1f $slew] to\
      [format %.1f $new_slew] ps); [figures_text $after]"
    set figures $after
  } else {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    utl::info FLW 909 "eco_hold: $cell_name $master to [get_name $twin] undone (slew of $name [format %.1f $slew] to\
      [format %.1f $new_slew] ps); [figures_text $after]"
  }
}

# Hold
for {set round 0} {$round < 20} {incr round} {
  # Endpoints under the target at any corner, worst first
  set under {}
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $target] {
      lappend under [list [get_property $end slack] $corner [get_full_name [get_property $end endpoint]]]
    }
  }
  if {[llength $under] == 0} break
  set progress 0
  foreach entry [lsort -real -index 0 $under] {
    lassign $entry - corner endpoint
    set pin [get_pins $endpoint]
    set slack [end_slack $pin $corner]
    if {$slack eq "" || $slack >= $target} continue
    set end [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
    foreach candidate [candidates $end] {
      lassign $candidate cell twin reason
      set name [get_full_name $cell]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set old_master [get_property $cell ref_name]
      replace_cell $cell $twin
      set after [figures]
      set new_slack [end_slack $pin $corner]
      if {$new_slack > $slack && [shortfall $after] < [shortfall $figures] && [keeps_the_rest $figures $after]} {
        incr swaps
        set progress 1
        set figures $after
        utl::info FLW 903 "eco_hold: $name $old_master to [get_name $twin] ($reason of $endpoint), $corner slack\
          [format %.3f $slack] to [format %.3f $new_slack] ps; [figures_text $after]"
        set slack $new_slack
        if {$slack >= $target} break
      } else {
        replace_cell $cell [lindex [get_lib_cells */$old_master] 0]
        utl::info FLW 904 "eco_hold: $name $old_master to [get_name $twin] undone ($reason of $endpoint):\
          $corner slack [format %.3f $slack] to [format %.3f $new_slack] ps; [figures_text $after]"
      }
    }
  }
  if {!$progress} break
}

set end_figures [figures]
set left 0
foreach corner $corners {
  if {[dict get $end_figures $corner] < $target} {
    incr left
  }
}
utl::info FLW 905 "eco_hold: after, $swaps swaps, [figures_text $end_figures]; worst slew [worst_slew];\
  corners under the $target ps target: $left"
foreach corner $corners {
  set worst ""
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst ne ""} {
    utl::info FLW 906 "eco_hold: worst hold at $corner [format %.3f [get_property $worst slack]] ps,\
      [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
  }
}
foreach entry [slew_violations] {
  lassign $entry name slew
  utl::info FLW 910 "eco_hold: $name [format %.1f $slew] ps, over the working limit after the round"
}
write_db $::env(ECO_OUTPUT)
