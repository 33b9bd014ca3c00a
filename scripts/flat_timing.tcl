# Flat timing of abarb_top with each abarb_part copy linked from its own netlist, one mode and corner (OpenSTA)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out_dir $::env(TIMING_OUT)
file mkdir $out_dir

proc fail {message} {
  puts "FAIL flat_timing $::mode $::corner: $message"
  exit 1
}

# Output of one command, which fails on a Tcl error or on any warning line
proc checked {what script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  set messages [lsort -unique [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]]
  if {$code} {
    lappend messages $result
    fail "$what: [join [lrange $messages end-3 end] {; }]"
  }
  if {[llength $messages]} {
    fail "$what: [join [lrange $messages 0 2] {; }]"
  }
  return $text
}

# Inputs
# The partition SPEF serves every copy unless TIMING_COPY_SPEFS names
# another file for a copy, as INSTANCE=FILE.
set top_netlist $::env(TIMING_TOP_NETLIST)
set top_spef $::env(TIMING_TOP_SPEF)
set part_netlist $::env(TIMING_PART_NETLIST)
set part_spef $::env(TIMING_PART_SPEF)
set sdc $::env(TIMING_SDC)
set libraries $::env(TIMING_LIBS)
set copy_spefs {}
if {[info exists ::env(TIMING_COPY_SPEFS)]} {
  foreach entry $::env(TIMING_COPY_SPEFS) {
    if {![regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
      fail "TIMING_COPY_SPEFS entry '$entry' is not INSTANCE=FILE"
    }
    dict set copy_spefs $instance $file
  }
}

set missing {}
foreach file [concat $top_netlist $top_spef $part_netlist $part_spef $sdc $libraries [dict values $copy_spefs]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $libraries] == 0} {
  fail "no Liberty for corner $corner"
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}

# Liberty
# The kit's SIMPLE libraries carry timing groups on output pins, which
# OpenSTA skips with warning 1212, so Liberty warnings are not fatal.
foreach library $libraries {
  if {[catch {read_liberty $library} result]} {
    fail "read_liberty $library: $result"
  }
}

# Netlists
checked "read_verilog $part_netlist" {read_verilog $part_netlist}
checked "read_verilog $top_netlist" {read_verilog $top_netlist}
checked "link_design abarb_top" {
  if {![link_design -no_black_boxes abarb_top]} {
    error "link failed"
  }
}

set copies {}
foreach instance [get_cells -hierarchical -filter "ref_name == abarb_part"] {
  if {![get_property $instance is_hierarchical]} {
    fail "[get_full_name $instance] is linked to a leaf cell, not to the partition's netlist"
  }
  lappend copies [get_full_name $instance]
}
if {[llength $copies] == 0} {
  fail "no abarb_part instance in $top_netlist"
}
foreach instance [dict keys $copy_spefs] {
  if {$instance ni $copies} {
    fail "TIMING_COPY_SPEFS names $instance, which is no abarb_part copy"
  }
}

set unlinked 0
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq ""} {
    puts "flat_timing: no Liberty cell for [get_full_name $instance] ([get_property $instance ref_name])"
    incr unlinked
  }
}
if {$unlinked} {
  fail "$unlinked instances without a Liberty cell"
}

# Parasitics
# The kit has one set of extraction rules, so every corner reads the same
# SPEF. The top is read first. Each copy's SPEF then joins its boundary nets onto
# the top's networks at the partition pins, and nothing may be timed before
# the last one, or the drivers keep the reduction of the top's part alone.
checked "read_spef $top_spef" {read_spef $top_spef}
foreach instance $copies {
  set file $part_spef
  if {[dict exists $copy_spefs $instance]} {
    set file [dict get $copy_spefs $instance]
  }
  checked "read_spef -path $instance $file" {read_spef -path $instance $file}
}

# A driver without parasitics counts when its net has a load. Unused
# outputs, such as the tree's dummy loads, have no wire to annotate.
set annotation [checked "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no count of partially annotated drivers in report_parasitic_annotation"
}
set unannotated {}
set unloaded 0
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set listing 0
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads {}
  if {$net ni {"" NULL}} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
set annotation_file [open $out_dir/annotation.txt w]
puts $annotation_file "unannotated_nets [llength $unannotated]"
puts $annotation_file "partially_annotated_nets $partial"
puts $annotation_file "unloaded_drivers $unloaded"
foreach name $unannotated {
  puts $annotation_file "unannotated $name"
}
close $annotation_file
if {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] unannotated and $partial partially annotated nets, first [lrange $unannotated 0 4] (see $out_dir/annotation.txt)"
}

# Constraints
# The SDC counts the port budgets from the built tree, so it is read after
# the parasitics and with the tree marked as built.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
checked "read_sdc $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]

# The memories inside the copies have a typical view only, so they keep the
# partition's own doubled derate, which the top's SDC does not set.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64}]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}

# Figures
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set figures [open $out_dir/figures.txt w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "copies [llength $copies]"
foreach {check side} {setup max hold min} {
  puts $figures "${check}_wns_ps [picoseconds [sta::worst_slack_cmd $side]]"
  puts $figures "${check}_tns_ps [picoseconds [sta::total_negative_slack_cmd $side]]"
  puts $figures "${check}_violators [sta::endpoint_violation_count $side]"
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts $figures "reference_$clock $pin"
}
close $figures

# Ten worst paths each way
set paths [open $out_dir/paths.txt w]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 9]
  foreach end $ends {
    set slack [format %.1f [get_property $end slack]]
    puts $paths [format "%-5s %8s  %s -> %s" $check $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  sta::redirect_file_begin $out_dir/paths_$check.rpt
  foreach end $ends {
    sta::report_path_end $end
  }
  sta::redirect_file_end
}
close $paths

puts [exec cat $out_dir/figures.txt]
