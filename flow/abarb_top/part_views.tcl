# Abstract of abarb_part for one corner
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

# A database with a clock tree is timed with propagated clocks, and the
# partition's SDC then counts its port budgets from the tree's mean arrival.
set has_tree [expr {[info exists ::env(PART_CLOCK_TREE)] && $::env(PART_CLOCK_TREE)}]
if {$has_tree} {
  set ::clock_tree_built 1
}

# The final views are timed on the routed layout's own extraction.
set stage final
if {[info exists ::env(PART_VIEW_STAGE)]} {
  set stage $::env(PART_VIEW_STAGE)
}
set spef ""
if {[info exists ::env(PART_SPEF)]} {
  set spef $::env(PART_SPEF)
}
if {$stage eq "final" && ![file readable $spef]} {
  utl::error FLW 863 "part_views.tcl: the final views need the extraction, and PART_SPEF '$spef' is not readable"
}

# Partition constraints without port drivers, in the flow's mode, so that
# the views keep the scan paths for the top's shift mode
# write_timing_model adds the delay of a clock port's driving cell to every
# arc, so the partition's own SDC is read with set_driving_cell switched off,
# for the clock ports and the data inputs alike.
# The port budgets are left out too: write_timing_model sets aside the
# port delays, and the input margins below need delays of their own, which
# OpenSTA can't put on a port that had one with a reference pin.
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command kept_$command
  proc $command {args} {}
}
read_sdc $::env(PART_SDC)
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename kept_$command $command
}

# The output arcs carry the load in their tables, so the SDC's output load
# is removed before the extraction is read. OpenSTA reduces each net's
# parasitics with the load it has when first timed, and write_timing_model
# removes the load after that, so a view written from a session timed with
# the load counts it twice (27 ps on out_valid at SS).
set_load 0 [all_outputs]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$has_tree} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The view is written before any other timing query of the session.
set lib_file $out_dir/abarb_part_$corner.lib
write_timing_model -library_name abarb_part_$corner $lib_file

# Mean insertion delay of each clock
set insertion {}
foreach clock {core_clk ring_clk} {
  dict set insertion $clock [expr {$has_tree ? [mean_clock_arrival $clock] : 0.0}]
  puts "part_views.tcl: $corner $clock mean insertion [dict get $insertion $clock] ps"
}

# Clock insertion delay for the top's clock tree
# The top's tree builder balances a block's clock pin by its clock tree
# paths. write_timing_model gives them as the earliest and latest register,
# and the latest can be a lone late sink, so both are set to the mean
# arrival that the port budgets count from.
set channel [open $lib_file]
set text [read $channel]
close $channel
foreach clock {core_clk ring_clk} {
  set delay [format %.3f [dict get $insertion $clock]]
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    utl::error FLW 861 "part_views.tcl: no pin group for $clock in $lib_file"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set group [string range $text $start [expr {$end - 1}]]
  if {[regexp -all {clock_tree_path} $group] != 2} {
    utl::error FLW 862 "part_views.tcl: $clock has no pair of clock tree paths in $lib_file"
  }
  regsub -all {values\("[-0-9.e]+"\)} $group "values(\"$delay\")" group
  set text [string replace $text $start [expr {$end - 1}] $group]
}

# Input margins with the partition's derates
# write_timing_model writes setup and hold margins without the SDC's
# derates, and the top applies its derates to delay arcs only, so the
# view's margins missed 5% of the paths on both sides of each check (about
# 20 ps at SS). Each margin is measured again with the derates in place, as
# write_timing_model defines it: the worst over the port's checks of data
# arrival less capture clock latency plus the check itself (the other way
# round for hold), from an input delay of 0 on the arc's clock.
suppress_message STA 1010
proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc derated_margin {port clock rf side} {
  set worst ""
  foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [$end is_output_delay] || [$end is_path_delay]} continue
    if {[get_name [$end target_clk]] ne $clock} continue
    set data [picoseconds [$end data_arrival_time]]
    set latency [picoseconds [$end target_clk_delay]]
    set check [picoseconds [$end margin]]
    set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return $worst
}

set margins_set 0
set position 0
while {[regexp -indices -start $position {pin\("([^"]+)"\)\s*\{} $text whole name]} {
  set start [lindex $whole 0]
  set pin [string range $text {*}$name]
  set end [string first "pin(" $text [expr {$start + 4}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set position [expr {$start + 4}]
  set group [string range $text $start [expr {$end - 1}]]
  if {![regexp {timing_type : (setup|hold)_rising} $group]} continue
  set port [get_ports $pin]
  set timings [split [string map {"timing()" "\x01"} $group] "\x01"]
  set rewritten [list [lindex $timings 0]]
  foreach timing [lrange $timings 1 end] {
    if {[regexp {related_pin : "([^"]+)"} $timing -> related] && [regexp {timing_type : (setup|hold)_rising} $timing -> check]} {
      set_input_delay 0 -clock [get_clocks $related] $port
      foreach rf {rise fall} {
        set pattern [format {%s_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $rf]
        if {![regexp $pattern $timing table value]} continue
        set margin [derated_margin $port $related $rf [expr {$check eq "setup" ? "max" : "min"}]]
        if {$margin eq ""} {
          utl::error FLW 864 "part_views.tcl: no $check path from $pin ($rf) in the flat timing of the view's session"
        }
        set new_table [string map [list "values(\"$value\")" "values(\"[format %.5f $margin]\")"] $table]
        set timing [string map [list $table $new_table] $timing]
        incr margins_set
      }
    }
    lappend rewritten $timing
  }
  set group [join $rewritten "timing()"]
  set text [string replace $text $start [expr {$end - 1}] $group]
}
puts "part_views.tcl: $corner $margins_set input margins with derates"

set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel

# Clocked output tables from flat timing at each of their loads
# write_timing_model takes an output's load slope and slew from the cell
# that drives it, without the wire from that cell to the pin, so with the
# SDC's 10 fF the view read the arrival of out_data[254] 13 to 15 ps early
# at SS and 19 ps at FF. The step times the partition again without
# derates, so it comes after every derated measurement above.
source [file join [file dirname [file normalize [info script]]] .. .. scripts part_view_outputs.tcl]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abarb_part.lef
}
