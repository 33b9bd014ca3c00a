# Post-route hold ECO by threshold swaps, on the final extraction at SS, TT and FF
#
# The rerouting ECO (eco_route.tcl) repairs hold with a 15 ps margin on its
# first extraction, and detailed routing then moves wires again. On
# top-route-12 sign-off read one endpoint 0.122 ps short of hold at FF
# (the ring head's port register into its node register, ring_clk), with
# every cell of the data path already in the slower threshold (LVT). A
# hold miss of a few picoseconds after the last routing needs no new cell:
# this round only swaps a cell for its threshold twin, which keeps the
# footprint, the pins and every wire, so nothing is placed or routed again.
#
# For each endpoint under ECO_HOLD_TARGET_PS (3 ps unless set) at any of
# the three corners, in this order:
# - a data-path cell in SLVT takes its LVT twin (a slower data path), and
# - a clock buffer or gate that clocks the capturing register but not the
#   launching one, from the register towards the root, takes its SLVT twin
#   (an earlier capture edge).
# The target leaves room for the difference between this session's
# extraction and sign-off's: on top-route-12's final database both read the
# ring head's endpoint at -0.122 ps at FF. There, with a target of 3 ps, the
# round swapped the last clock buffer of two ring head node branches to SLVT
# and read FF hold +3.246 ps (a scratch run on that database).
# Each swap stays only if the endpoint gains, no corner's worst hold falls
# below the lower of its value before the swap and the target, setup WNS at
# SS stays at least the lower of its value before and ECO_SETUP_FLOOR_PS
# (20 ps unless set), and the count of slew and capacitance violations does
# not grow; otherwise it is undone. Nothing else changes. A cell of a
# partition (a hardened block) is never touched.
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

set target 3.0
if {[info exists ::env(ECO_HOLD_TARGET_PS)]} {
  set target $::env(ECO_HOLD_TARGET_PS)
}
set setup_floor 20.0
if {[info exists ::env(ECO_SETUP_FLOOR_PS)]} {
  set setup_floor $::env(ECO_SETUP_FLOOR_PS)
}
set block [ord::get_db_block]

# Worst hold slack (ps) of a corner over every path group
proc worst_hold {corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc setup_wns {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

proc violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc figures {} {
  set figures {}
  foreach corner $::corners {
    dict set figures $corner [worst_hold $corner]
  }
  dict set figures setup [setup_wns]
  dict set figures violations [violations]
  return $figures
}

proc figures_text {figures} {
  set text {}
  foreach corner $::corners {
    lappend text "$corner [format %.3f [dict get $figures $corner]]"
  }
  return "hold WNS [join $text {, }] ps, setup WNS [format %.1f [dict get $figures setup]] ps,\
    [dict get $figures violations] slew and capacitance violations"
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
  # launching one. From an input port no launching register is known, and
  # an output port has no capture clock in the layout.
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
utl::info FLW 902 "eco_hold: before, [figures_text $start]"

set swaps 0
set tried {}
for {set round 0} {$round < 20} {incr round} {
  # Endpoints under the target at any corner, worst first
  set under {}
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      if {$slack >= $target} continue
      lappend under [list $slack $corner [get_full_name [get_property $end endpoint]]]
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
      set before [figures]
      set old_master [get_property $cell ref_name]
      replace_cell $cell $twin
      set after [figures]
      set new_slack [end_slack $pin $corner]
      set keep [expr {$new_slack > $slack}]
      foreach c $corners {
        if {[dict get $after $c] < min([dict get $before $c], $target)} {
          set keep 0
        }
      }
      if {[dict get $after setup] < min([dict get $before setup], $setup_floor)} {
        set keep 0
      }
      if {[dict get $after violations] > [dict get $before violations]} {
        set keep 0
      }
      if {$keep} {
        incr swaps
        set progress 1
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
utl::info FLW 905 "eco_hold: after, $swaps swaps, [figures_text $end_figures]; corners under the $target ps target: $left"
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
write_db $::env(ECO_OUTPUT)
