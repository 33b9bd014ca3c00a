# Early Liberty view of abarb_part for one corner
#
# write_timing_model times only the late path, so the view that
# part_views.tcl writes gives each clocked output the latest arrival. The
# top reads this early view with read_liberty -min beside it, and OpenSTA
# then uses it for every early (hold) path through the partition and the
# late view for every late path. The two views differ only in the delay
# and transition tables of the clocked output arcs.
#
# Each output's early tables are the late tables moved to the flat earliest
# arrival. At the pin's own load (its capacitance in the view, where
# write_timing_model anchors the table) the early delay table equals the
# earliest arrival, and the load slope of the late table is kept. Both paths
# end in the same driver, so the slope differs only through that driver's
# input slew. The abstract check compares at one port load (the pin's
# capacitance plus the SDC's 10 fF); a second load is not yet compared. A table
# built from the driver's own model would repeat write_timing_model for no
# gain. Transition tables are scaled by the ratio of the early to the late
# slew at the pin. Arrivals are taken without the SDC's derates, as
# write_timing_model takes them, because the top applies its own.
set corner $::env(PART_CORNER)
set out_dir $::env(PART_VIEWS_DIR)
set late_view $out_dir/abarb_part_$corner.lib
if {[info exists ::env(PART_LATE_VIEW)]} {
  set late_view $::env(PART_LATE_VIEW)
}
set early_view $out_dir/abarb_part_${corner}_early.lib

proc fail {message} {
  puts "FAIL part_view_early $::corner: $message"
  exit 1
}

foreach file [concat $::env(PART_LIB_FILES) $::env(PART_DATABASE) $::env(PART_SPEF) $::env(PART_SDC) $late_view] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Session as part_views.tcl sets it up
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
read_spef $::env(PART_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# Late view
set channel [open $late_view]
set text [read $channel]
close $channel
if {![regexp {library\s*\(\s*(\w+)\s*\)} $text header late_name]} {
  fail "$late_view has no library group"
}
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,fF\)} $text]} {
  fail "$late_view is not in ps and fF"
}

# Value of a table at a load, linear between its points and beyond
proc table_value {index values load} {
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

proc numbers {list} {
  return [split [string map {" " ""} $list] ,]
}

# Clocked outputs, each with one clock
set outputs {}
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
    fail "$pin has more than one clocked arc"
  }
  regexp {\n\s*capacitance : ([-0-9.eE+]+);} $group -> capacitance
  dict set outputs $pin [list $clock $capacitance]
}
if {[dict size $outputs] == 0} {
  fail "no clocked outputs in $late_view"
}
dict for {pin entry} $outputs {
  if {[get_ports -quiet $pin] eq ""} {
    fail "$late_view has pin $pin, which the layout does not have"
  }
  set_output_delay 0 -clock [get_clocks [lindex $entry 0]] [get_ports $pin]
}

# Earliest and latest arrival at every clocked output
proc arrival {port rf side} {
  set end [lindex [find_timing_paths -${rf}_to $port -path_delay $side] 0]
  if {$end eq ""} {
    fail "no $side $rf path to [get_name $port]"
  }
  return [expr {[$end data_arrival_time] * 1e12}]
}

set shifts {}
set late_errors {}
set slew_ratios {}
set tables 0
set position 0
while {[regexp -indices -start $position {pin\("([^"]+)"\)\s*\{} $text whole name]} {
  set start [lindex $whole 0]
  set pin [string range $text {*}$name]
  set position [expr {$start + 4}]
  if {![dict exists $outputs $pin]} continue
  set end [string first "pin(" $text $position]
  if {$end < 0} {
    set end [string length $text]
  }
  set group [string range $text $start [expr {$end - 1}]]
  set capacitance [lindex [dict get $outputs $pin] 1]
  set port [get_ports $pin]
  foreach rf {rise fall} {
    set pattern "cell_$rf\\(\\w+\\)\\s*\\{\\s*index_1\\(\"(\[^\"\]*)\"\\);\\s*values\\(\"(\[^\"\]*)\"\\);\\s*\\}"
    if {![regexp $pattern $group delay_table index values]} {
      fail "$pin has no cell_$rf table"
    }
    set index [numbers $index]
    set raw $values
    set values [numbers $raw]
    set early [arrival $port $rf min]
    set late [arrival $port $rf max]
    set anchor [table_value $index $values $capacitance]
    set shift [expr {$early - $anchor}]
    lappend shifts $shift
    lappend late_errors [expr {$anchor - $late}]
    set moved {}
    foreach value $values {
      lappend moved [format %.5f [expr {$value + $shift}]]
    }
    set new_table [string map [list "values(\"$raw\")" "values(\"[join $moved ,]\")"] $delay_table]
    if {$new_table eq $delay_table} {
      fail "$pin cell_$rf table was not rewritten"
    }
    set group [string map [list $delay_table $new_table] $group]

    set pattern "${rf}_transition\\(\\w+\\)\\s*\\{\\s*index_1\\(\"\[^\"\]*\"\\);\\s*values\\(\"(\[^\"\]*)\"\\);\\s*\\}"
    if {![regexp $pattern $group slew_table slews]} {
      fail "$pin has no ${rf}_transition table"
    }
    set ratio [expr {[get_property $port slew_min_$rf] / [get_property $port slew_max_$rf]}]
    lappend slew_ratios $ratio
    set scaled {}
    foreach value [numbers $slews] {
      lappend scaled [format %.5f [expr {$value * $ratio}]]
    }
    set new_table [string map [list "values(\"$slews\")" "values(\"[join $scaled ,]\")"] $slew_table]
    set group [string map [list $slew_table $new_table] $group]
    incr tables 2
  }
  set text [string replace $text $start [expr {$end - 1}] $group]
  set position [expr {$start + [string length $group]}]
}

# Summary
proc spread {list {digits 1}} {
  set sorted [lsort -real $list]
  set count [llength $sorted]
  set pattern [string map [list D $digits] "min %.Df median %.Df max %.Df"]
  return [format $pattern [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]]
}
puts "part_view_early: $corner [dict size $outputs] clocked outputs, $tables tables"
puts "part_view_early: $corner early less late view at the pin's load (ps): [spread $shifts]"
puts "part_view_early: $corner late view less flat latest arrival (ps): [spread $late_errors]"
puts "part_view_early: $corner early over late slew: [spread $slew_ratios 3]"

set early_name ${late_name}_early
set text [string replace $text {*}[lindex [regexp -indices -inline {library\s*\(\s*\w+\s*\)} $text] 0] "library ($early_name)"]
set channel [open $early_view w]
puts -nonewline $channel $text
close $channel
puts "part_view_early: wrote $early_view ($early_name)"
