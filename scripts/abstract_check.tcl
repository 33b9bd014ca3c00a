# Liberty view of abarb_part against flat timing of its routed layout, one corner
#
# The partition is timed alone from its final database and extraction, with
# the SDC's derates and propagated clocks, and with no driver on any port,
# as the view is written. The top scales the view's delay arcs by its own
# derates and uses its check arcs as they stand, so the view is judged that
# way: every clocked output's earliest and latest arrival after the clock
# pin, and every input's setup and hold margin. An output arc is read at
# the pin's capacitance in the view plus the SDC's port load (10 fF). A
# difference beyond the tolerance in either direction fails.
#
# With an early view (ABSTRACT_EARLY_LIB), which the top reads with
# read_liberty -min, hold and the earliest output arrival are judged from
# that view, and setup and the latest arrival from the late view.
set corner $::env(ABSTRACT_CORNER)
set view $::env(ABSTRACT_LIB)
set early_view ""
if {[info exists ::env(ABSTRACT_EARLY_LIB)] && $::env(ABSTRACT_EARLY_LIB) ne ""} {
  set early_view $::env(ABSTRACT_EARLY_LIB)
}
set out_file $::env(ABSTRACT_OUT)
set tolerance $::env(ABSTRACT_TOLERANCE_PS)
set port_load 10.0
if {[info exists ::env(ABSTRACT_LOAD_FF)]} {
  set port_load $::env(ABSTRACT_LOAD_FF)
}
set early_derate 0.95
set late_derate 1.05
if {[info exists ::env(ABSTRACT_DERATES)]} {
  lassign $::env(ABSTRACT_DERATES) early_derate late_derate
}

proc fail {message} {
  puts "FAIL abstract_check $::corner: $message"
  exit 1
}

set inputs [concat $::env(ABSTRACT_LIBS) $::env(ABSTRACT_DATABASE) $::env(ABSTRACT_SPEF) $::env(ABSTRACT_SDC) $view $early_view]
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Views
# The timing model's Liberty has one pin group per bit and one timing group
# per arc, with a table on the load or a scalar.
proc read_view {view} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {library\s*\(\s*"?([^")\s]+)} $text -> library_name]} {
    fail "$view has no library group"
  }
  set arcs {}
  set capacitances {}
  set positions [regexp -all -indices -inline {pin\("([^"]+)"\)\s*\{} $text]
  set starts {}
  foreach {whole name} $positions {
    lappend starts [lindex $whole 0] [string range $text {*}$name]
  }
  lappend starts [string length $text] {}
  foreach {start pin} [lrange $starts 0 end-2] {next_start -} [lrange $starts 2 end] {
    set group [string range $text $start [expr {$next_start - 1}]]
    set capacitance 0.0
    regexp {\n\s*capacitance\s*:\s*([-0-9.eE+]+)} $group -> capacitance
    foreach timing [lrange [split [string map {"timing()" "\x01"} $group] "\x01"] 1 end] {
      if {![regexp {related_pin\s*:\s*"([^"]+)"} $timing -> related]} continue
      if {![regexp {timing_type\s*:\s*(\w+)} $timing -> type]} continue
      if {$type ni {rising_edge setup_rising hold_rising}} continue
      foreach table {cell_rise cell_fall rise_constraint fall_constraint} {
        if {![regexp "$table\\(\[^)\]*\\)\\s*\\{(\[^\}\]*)\\}" $timing -> body]} continue
        set index {}
        regexp {index_1\("([^"]*)"\)} $body -> index
        if {![regexp {values\("([^"]*)"\)} $body -> values]} {
          fail "$pin $type $table has no values"
        }
        set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
        dict set arcs $pin $type $rf [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,] $related]
      }
    }
    dict set capacitances $pin $capacitance
  }
  if {[info exists ::env(ABSTRACT_PORTS)]} {
    dict for {pin types} $arcs {
      set kept 0
      foreach pattern $::env(ABSTRACT_PORTS) {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $pin]} {
          set kept 1
        }
      }
      if {!$kept} {
        dict unset arcs $pin
      }
    }
  }
  if {[dict size $arcs] == 0} {
    fail "no clocked arcs in $view"
  }
  return [list $library_name $arcs $capacitances]
}

lassign [read_view $view] library_name arcs capacitances
set early_arcs $arcs
if {$early_view ne ""} {
  lassign [read_view $early_view] early_name early_arcs early_capacitances
  if {$early_name eq $library_name} {
    fail "$early_view has the late view's library name $library_name"
  }
  if {[lsort [dict keys $early_arcs]] ne [lsort [dict keys $arcs]]} {
    fail "$early_view and $view differ in their clocked pins"
  }
  dict for {pin types} $arcs {
    if {[lsort [dict keys $types]] ne [lsort [dict keys [dict get $early_arcs $pin]]]} {
      fail "$early_view and $view differ in the arcs of $pin"
    }
    if {[dict get $capacitances $pin] != [dict get $early_capacitances $pin]} {
      fail "$early_view and $view differ in the capacitance of $pin"
    }
  }
  set library_name "$library_name and $early_name"
}

# Value of an arc at a load, linear between the table's points and beyond
proc table_value {arc load} {
  lassign $arc index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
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

# Flat timing of the partition
suppress_message STA 1212
suppress_message STA 1010
foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DATABASE)
read_spef $::env(ABSTRACT_SPEF)

# The view has no port drivers and no port budgets, so the SDC is read
# without them, and each port then gets a delay of 0 from its clock's edge.
set ::clock_tree_built 1
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command kept_$command
  proc $command {args} {}
}
read_sdc $::env(ABSTRACT_SDC)
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename kept_$command $command
}
set_propagated_clock [all_clocks]

foreach pin [dict keys $arcs] {
  set port [get_ports -quiet $pin]
  if {$port eq ""} {
    fail "$view has pin $pin, which the layout does not have"
  }
}

# Setup and hold margins from an input delay of 0 on the arc's clock, as
# write_timing_model defines them
set data_inputs {}
foreach pin [dict keys $arcs] {
  if {[dict exists $arcs $pin setup_rising] || [dict exists $arcs $pin hold_rising]} {
    lappend data_inputs $pin
  }
}
dict for {pin types} $arcs {
  if {[dict exists $types rising_edge]} {
    set clock [lindex [dict get $types rising_edge rise] 2]
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $pin]
  }
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

set rows {}
set worst {}
set checks {setup hold output_setup output_hold}
if {[info exists ::env(ABSTRACT_CHECKS)]} {
  set checks $::env(ABSTRACT_CHECKS)
}
proc compare {pin check rf view_value flat_value} {
  global rows worst tolerance checks
  if {$check ni $checks} {
    return
  }
  set difference [expr {$view_value - $flat_value}]
  lappend rows [list $pin $check $rf [format %.1f $view_value] [format %.1f $flat_value] [format %.1f $difference]]
  if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
    dict set worst $check [list $difference $pin $rf]
  }
}

set missing_paths {}
foreach pin $data_inputs {
  foreach rf {rise fall} {
    foreach {type side check} {setup_rising max setup hold_rising min hold} {
      set view_arcs [if {$side eq "max"} {set arcs} {set early_arcs}]
      if {![dict exists $view_arcs $pin $type $rf]} continue
      lassign [dict get $view_arcs $pin $type $rf] index values related
      set view_value [lindex $values 0]
      set_input_delay 0 -clock [get_clocks $related] [get_ports $pin]
      set ends [find_timing_paths -${rf}_from [get_ports $pin] -path_delay $side \
                  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
      set margin ""
      foreach end $ends {
        if {[$end is_unconstrained] || [$end is_output_delay] || [$end is_path_delay]} continue
        if {[get_name [$end target_clk]] ne $related} continue
        set data [picoseconds [$end data_arrival_time]]
        set latency [picoseconds [$end target_clk_delay]]
        set check_margin [picoseconds [$end margin]]
        set value [expr {$side eq "max" ? $data - $latency + $check_margin : $latency - $data + $check_margin}]
        if {$margin eq "" || $value > $margin} {
          set margin $value
        }
      }
      if {$margin eq ""} {
        lappend missing_paths "$pin $check $rf"
        continue
      }
      compare $pin $check $rf $view_value $margin
    }
  }
}

# Clocked outputs: the view's arc at the port's load, against the earliest
# and latest arrival
dict for {pin types} $arcs {
  if {![dict exists $types rising_edge]} continue
  set port [get_ports $pin]
  set load [expr {[dict get $capacitances $pin] + $port_load}]
  foreach rf {rise fall} {
    if {![dict exists $types rising_edge $rf]} continue
    foreach {side check derate} [list min hold $early_derate max setup $late_derate] {
      set view_arcs [if {$side eq "max"} {set arcs} {set early_arcs}]
      set value [table_value [dict get $view_arcs $pin rising_edge $rf] $load]
      set end [lindex [find_timing_paths -${rf}_to $port -path_delay $side] 0]
      if {$end eq ""} {
        lappend missing_paths "$pin $check $rf"
        continue
      }
      # Every clock rises at 0, the edge that launches both paths
      set arrival [picoseconds [$end data_arrival_time]]
      compare $pin "output_$check" $rf [expr {$value * $derate}] $arrival
    }
  }
}

# Report
set channel [open $out_file w]
puts $channel "# $library_name against flat timing at $corner, tolerance $tolerance ps"
puts $channel "# pin check transition view_ps flat_ps difference_ps"
foreach row $rows {
  puts $channel [join $row " "]
}
close $channel

set failures 0
foreach row $rows {
  if {abs([lindex $row 5]) > $tolerance} {
    incr failures
    if {$failures <= 20} {
      puts "abstract_check $corner: beyond tolerance [join $row { }]"
    }
  }
}
dict for {check entry} $worst {
  lassign $entry difference pin rf
  puts "abstract_check $corner: worst $check difference [format %+.1f $difference] ps at $pin ($rf)"
}
puts "abstract_check $corner: [llength $rows] arcs compared, $failures beyond $tolerance ps, see $out_file"
if {[llength $missing_paths]} {
  fail "[llength $missing_paths] arcs of the view without a flat path, first [lrange $missing_paths 0 2]"
}
if {$failures} {
  fail "$failures arcs differ from flat timing by more than $tolerance ps"
}
puts "PASS abstract_check $corner"
