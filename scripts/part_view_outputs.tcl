# Clocked output tables of abarb_part's Liberty view from flat timing
#
# write_timing_model builds each clocked output's tables from the cell that
# drives the output's net: the delay table is the latest arrival at the pin
# at the net's own capacitance (the pin's capacitance in the view), plus the
# driver's own delay at each load of its table less its delay at that
# capacitance, and the transition table is the driver's own output slew.
# The wire from the driver to the pin is left out of both. An external load
# at the pin adds that wire's resistance times the load to the delay and
# slows the slew at the pin, so with the SDC's 10 fF the view read the
# arrival of out_data[254] 13 to 15 ps early at SS (the wire's delay grows
# from 20 to 53 ps) and gave the pin the driver's slew (127 ps where the pin
# sees 207 ps).
#
# This step replaces those tables with flat timing of the partition. Each
# table keeps its loads. At every load above the pin's capacitance, the
# port gets the difference as its load, the extraction is read again (OpenSTA
# reduces a net's parasitics with the load it has when first timed, so a
# load set later is not seen in full), and the delay table takes the latest
# arrival at the pin and the transition table the pin's slew. A load below
# the pin's capacitance can't occur at the top, which counts the pin's
# capacitance in the load of its net; such a point is put on the line
# through the pin's capacitance and the next load above it, so that the
# table is exact from the pin's capacitance on (a slew further below is
# kept no lower than the view had it, so that none is negative).
# Arrivals are taken without the SDC's derates, as write_timing_model takes
# them, because the top applies its own.
#
# Before anything is rewritten, the view's own value at the pin's
# capacitance must equal the flat latest arrival with no load within
# PART_OUTPUT_ANCHOR_PS (0.5 ps unless set): a view whose output tables do
# not start from this partition's timing is refused.
#
# part_views.tcl sources this after it has written the view, in the same
# session, with lib_file and spef set (an empty spef estimates the
# parasitics from placement). Run alone, it sets the session up from the
# environment as part_views.tcl does and rewrites PART_LATE_VIEW in place,
# or writes PART_OUTPUT_VIEW when that is set:
#   PART_CORNER, PART_LATE_VIEW, PART_DATABASE, PART_SPEF, PART_SDC,
#   PART_LIB_FILES, KIT_DIR.

proc part_outputs_fail {message} {
  puts "FAIL part_view_outputs: $message"
  exit 1
}

set part_outputs_anchor_ps 0.5
if {[info exists ::env(PART_OUTPUT_ANCHOR_PS)]} {
  set part_outputs_anchor_ps $::env(PART_OUTPUT_ANCHOR_PS)
}

if {![info exists lib_file]} {
  # Alone: the session as part_views.tcl sets it up
  set corner $::env(PART_CORNER)
  set lib_file $::env(PART_LATE_VIEW)
  set spef $::env(PART_SPEF)
  foreach file [concat $::env(PART_LIB_FILES) $::env(PART_DATABASE) $spef $::env(PART_SDC) $lib_file] {
    if {![file readable $file]} {
      part_outputs_fail "missing $file"
    }
  }
  read_db $::env(PART_DATABASE)
  foreach lib $::env(PART_LIB_FILES) {
    read_liberty $lib
  }
  source $::env(KIT_DIR)/layer_rc.tcl
  set ::clock_tree_built 1
  foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command kept_$command
    proc $command {args} {}
  }
  read_sdc $::env(PART_SDC)
  foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command {}
    rename kept_$command $command
  }
  set_load 0 [all_outputs]
  read_spef $spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
}
set part_outputs_file $lib_file
if {[info exists ::env(PART_OUTPUT_VIEW)]} {
  set part_outputs_file $::env(PART_OUTPUT_VIEW)
}

proc part_outputs_numbers {list} {
  return [split [string map {" " ""} $list] ,]
}

# Value of a table at a load, linear between its points and beyond
proc part_outputs_value {index values load} {
  set last [expr {[llength $index] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc part_outputs_refresh {} {
  if {$::spef ne ""} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}

# Latest arrival (ps) and slew (ps) at an output port
proc part_outputs_measure {port rf} {
  set end [lindex [find_timing_paths -${rf}_to $port -path_delay max] 0]
  if {$end eq ""} {
    part_outputs_fail "no $rf path to [get_name $port]"
  }
  return [list [expr {[$end data_arrival_time] * 1e12}] [get_property $port slew_max_$rf]]
}

set channel [open $lib_file]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,fF\)} $text]} {
  part_outputs_fail "$lib_file is not in ps and fF"
}

# Clocked outputs: clock, capacitance and the four tables of the one
# clocked arc, each as its text, loads and values
set part_outputs {}
set position 0
while {[regexp -indices -start $position {pin\("([^"]+)"\)\s*\{} $text whole name]} {
  set start [lindex $whole 0]
  set pin [string range $text {*}$name]
  set position [expr {$start + 4}]
  set end [string first "pin(" $text $position]
  if {$end < 0} {
    set end [string length $text]
  }
  set group [string range $text $start [expr {$end - 1}]]
  if {![regexp {related_pin : "([^"]+)";\s*timing_type : rising_edge;} $group -> clock]} continue
  if {[regexp -all {timing_type : rising_edge;} $group] != 1} {
    part_outputs_fail "$pin has more than one clocked arc"
  }
  if {![regexp {\n\s*capacitance : ([-0-9.eE+]+);} $group -> capacitance]} {
    part_outputs_fail "$pin has no capacitance"
  }
  set tables {}
  foreach table {cell_rise cell_fall rise_transition fall_transition} {
    set pattern "${table}\\(\\w+\\)\\s*\\{\\s*index_1\\(\"(\[^\"\]*)\"\\);\\s*values\\(\"(\[^\"\]*)\"\\);\\s*\\}"
    if {![regexp $pattern $group table_text index values]} {
      part_outputs_fail "$pin has no $table table on the load"
    }
    set index [part_outputs_numbers $index]
    set values [part_outputs_numbers $values]
    if {[llength $index] < 2 || [llength $index] != [llength $values]} {
      part_outputs_fail "$pin $table has [llength $index] loads and [llength $values] values"
    }
    if {[lindex $index end] <= $capacitance} {
      part_outputs_fail "$pin $table has no load above the pin's capacitance $capacitance fF"
    }
    dict set tables $table [list $table_text $index $values]
  }
  set port [get_ports -quiet $pin]
  if {$port eq ""} {
    part_outputs_fail "$lib_file has pin $pin, which the layout does not have"
  }
  dict set part_outputs $pin [list $clock $capacitance $tables]
}
if {[dict size $part_outputs] == 0} {
  part_outputs_fail "no clocked outputs in $lib_file"
}

# A port that shares its net with another port would see that port's load
set block [ord::get_db_block]
dict for {pin entry} $part_outputs {
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    part_outputs_fail "$pin has no net in the layout"
  }
  if {[llength [[$bterm getNet] getBTerms]] > 1} {
    part_outputs_fail "$pin shares its net with another port"
  }
}

# Flat timing as write_timing_model takes it: no derates, each output
# timed to its clock's edge
unset_timing_derate
dict for {pin entry} $part_outputs {
  set_output_delay 0 -clock [get_clocks [lindex $entry 0]] [get_ports $pin]
}

# Arrival and slew at the pin's capacitance (no port load), and the view's
# anchor against it
set anchor_errors {}
set anchor_failures {}
set measured {}
dict for {pin entry} $part_outputs {
  lassign $entry clock capacitance tables
  foreach rf {rise fall} {
    lassign [part_outputs_measure [get_ports $pin] $rf] arrival slew
    dict set measured $pin $rf base [list $arrival $slew]
    lassign [dict get $tables cell_$rf] - index values
    set error [expr {[part_outputs_value $index $values $capacitance] - $arrival}]
    lappend anchor_errors $error
    if {abs($error) > $part_outputs_anchor_ps} {
      lappend anchor_failures "$pin $rf [format %+.1f $error] ps"
    }
  }
}
if {[llength $anchor_failures]} {
  part_outputs_fail "[llength $anchor_failures] output tables differ from flat timing at the pin's capacitance by more than $part_outputs_anchor_ps ps, first [lrange $anchor_failures 0 2]"
}

# Flat arrival and slew at each load of the tables above the pin's
# capacitance. The tables of one pin share their loads (one template), and
# one timing of the whole partition serves the n-th load of every pin.
set positions 0
dict for {pin entry} $part_outputs {
  set index [lindex [dict get [lindex $entry 2] cell_rise] 1]
  foreach table {cell_fall rise_transition fall_transition} {
    if {[lindex [dict get [lindex $entry 2] $table] 1] ne $index} {
      part_outputs_fail "$pin has tables on different loads"
    }
  }
  set positions [expr {max($positions, [llength $index])}]
}
set timings 0
for {set i 0} {$i < $positions} {incr i} {
  set loaded {}
  dict for {pin entry} $part_outputs {
    lassign $entry clock capacitance tables
    set load [lindex [dict get $tables cell_rise] 1 $i]
    if {$load ne "" && $load > $capacitance} {
      set_load [expr {$load - $capacitance}] [get_ports $pin]
      lappend loaded $pin
    } else {
      set_load 0 [get_ports $pin]
    }
  }
  if {[llength $loaded] == 0} continue
  part_outputs_refresh
  incr timings
  foreach pin $loaded {
    foreach rf {rise fall} {
      dict set measured $pin $rf $i [part_outputs_measure [get_ports $pin] $rf]
    }
  }
}
set_load 0 [all_outputs]
part_outputs_refresh

# New tables
set changes {}
dict for {pin entry} $part_outputs {
  lassign $entry clock capacitance tables
  foreach rf {rise fall} {
    lassign [dict get $measured $pin $rf base] base_arrival base_slew
    set index [lindex [dict get $tables cell_$rf] 1]
    set old_delays [lindex [dict get $tables cell_$rf] 2]
    set old_slews [lindex [dict get $tables ${rf}_transition] 2]
    # Loads below the pin's capacitance: on the line through the pin's
    # capacitance and the first load above it, which the table then follows
    # exactly up to that load. A slew further below, which only tables below
    # the pin's capacitance read, is kept no lower than the view had it.
    set above {}
    for {set i 0} {$i < [llength $index]} {incr i} {
      if {[dict exists $measured $pin $rf $i]} {
        lappend above $i
      }
    }
    set reference [lindex $above 0]
    lassign [dict get $measured $pin $rf $reference] reference_arrival reference_slew
    set run [expr {[lindex $index $reference] - $capacitance}]
    set delay_slope [expr {($reference_arrival - $base_arrival) / $run}]
    set slew_slope [expr {($reference_slew - $base_slew) / $run}]
    set delays {}
    set slews {}
    for {set i 0} {$i < [llength $index]} {incr i} {
      if {[dict exists $measured $pin $rf $i]} {
        lassign [dict get $measured $pin $rf $i] arrival slew
      } else {
        set step [expr {[lindex $index $i] - $capacitance}]
        set arrival [expr {$base_arrival + $delay_slope * $step}]
        set slew [expr {$base_slew + $slew_slope * $step}]
        if {$i < $reference - 1 || $slew <= 0} {
          set slew [expr {max($slew, [lindex $old_slews $i])}]
        }
      }
      lappend delays [format %.5f $arrival]
      lappend slews [format %.5f $slew]
    }
    set load [expr {$capacitance + 10.0}]
    lappend changes [expr {[part_outputs_value $index $delays $load] - [part_outputs_value $index $old_delays $load]}]
    foreach {table values} [list cell_$rf $delays ${rf}_transition $slews] {
      lassign [dict get $tables $table] table_text
      if {![regexp {values\("[^"]*"\)} $table_text old_values]} {
        part_outputs_fail "$pin $table has no values"
      }
      dict set tables $table [list $table_text [string map [list $old_values "values(\"[join $values ,]\")"] $table_text]]
    }
  }
  dict set part_outputs $pin [list $clock $capacitance $tables]
}

# Rewrite each clocked output's pin group
set rewritten 0
set position 0
while {[regexp -indices -start $position {pin\("([^"]+)"\)\s*\{} $text whole name]} {
  set start [lindex $whole 0]
  set pin [string range $text {*}$name]
  set position [expr {$start + 4}]
  if {![dict exists $part_outputs $pin]} continue
  set end [string first "pin(" $text $position]
  if {$end < 0} {
    set end [string length $text]
  }
  set group [string range $text $start [expr {$end - 1}]]
  dict for {table pair} [lindex [dict get $part_outputs $pin] 2] {
    lassign $pair old new
    set index [string first $old $group]
    if {$index < 0} {
      part_outputs_fail "$pin $table was not rewritten"
    }
    set group [string replace $group $index [expr {$index + [string length $old] - 1}] $new]
    incr rewritten
  }
  set text [string replace $text $start [expr {$end - 1}] $group]
  set position [expr {$start + [string length $group]}]
}

proc part_outputs_spread {list} {
  set sorted [lsort -real $list]
  return [format "min %.2f median %.2f max %.2f" [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}
puts "part_view_outputs: $corner [dict size $part_outputs] clocked outputs, $rewritten tables from $timings timings at their loads"
puts "part_view_outputs: $corner view less flat arrival at the pin's capacitance (ps): [part_outputs_spread $anchor_errors]"
puts "part_view_outputs: $corner new less old delay at the pin's capacitance plus 10 fF (ps): [part_outputs_spread $changes]"

set channel [open $part_outputs_file w]
puts -nonewline $channel $text
close $channel
puts "part_view_outputs: wrote $part_outputs_file"
