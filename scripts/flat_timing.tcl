# Flat timing of abarb_top with each abarb_part copy linked from its own netlist, one mode and corner (OpenSTA)
#
# The port budgets count from the registers that the hierarchical reading
# (the top with the partition's Liberty view, as sign-off reads it) puts
# nearest the mean clock arrival. The script first starts itself in an
# openroad session with TIMING_READING=hierarchical, which reads the top
# that way and writes the chosen pins, and then reads a copy of the SDC
# that names those pins where the SDC calls at_mean_arrival.
set script [file normalize [info script]]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out_dir $::env(TIMING_OUT)
set reading flat
if {[info exists ::env(TIMING_READING)]} {
  set reading $::env(TIMING_READING)
}
file mkdir $out_dir

proc fail {message} {
  set what ""
  if {$::reading ne "flat"} {
    set what " $::reading reading"
  }
  puts "FAIL flat_timing $::mode $::corner$what: $message"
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
set top_odb $::env(TIMING_TOP_ODB)
set top_spef $::env(TIMING_TOP_SPEF)
set part_netlist $::env(TIMING_PART_NETLIST)
set part_spef $::env(TIMING_PART_SPEF)
set sdc $::env(TIMING_SDC)
set libraries $::env(TIMING_LIBS)
foreach name {TIMING_PART_VIEW TIMING_REFERENCE_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set part_view $::env(TIMING_PART_VIEW)
set reference_clocks $::env(TIMING_REFERENCE_CLOCKS)
if {$reading ni {flat hierarchical}} {
  fail "TIMING_READING is '$reading', not flat or hierarchical"
}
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
foreach file [concat $top_netlist $top_odb $top_spef $part_netlist $part_spef $part_view $sdc $libraries [dict values $copy_spefs]] {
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

# Reference registers
# The SDC names each reference register as [at_mean_arrival CLOCK], once
# for each clock of TIMING_REFERENCE_CLOCKS, in itself or in the SDC files
# beside it that it sources (shift.sdc sources func.sdc).
proc sdc_files {sdc} {
  return [lsort -unique [concat [list $sdc] [glob -nocomplain -directory [file dirname $sdc] *.sdc]]]
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

set calls {}
foreach file [sdc_files $sdc] {
  set text [read_text $file]
  set found [regexp -all -inline {\[at_mean_arrival ([^][\s]+)\]} $text]
  if {[regexp -all {\mat_mean_arrival\M} $text] != [llength $found] / 2} {
    fail "$file names at_mean_arrival other than as \[at_mean_arrival CLOCK\]"
  }
  if {[regexp {\mmean_clock_arrival\M} $text]} {
    fail "$file calls mean_clock_arrival, which has no register to take from the hierarchical reading"
  }
  foreach {call clock} $found {
    dict incr calls $clock
  }
}
foreach clock $reference_clocks {
  if {![dict exists $calls $clock]} {
    fail "$sdc and the SDC files beside it have no \[at_mean_arrival $clock\]"
  }
  if {[dict get $calls $clock] != 1} {
    fail "$sdc and the SDC files beside it call at_mean_arrival $clock [dict get $calls $clock] times, not once"
  }
}
foreach clock [dict keys $calls] {
  if {$clock ni $reference_clocks} {
    fail "$sdc and the SDC files beside it call at_mean_arrival $clock, which TIMING_REFERENCE_CLOCKS ($reference_clocks) leaves out"
  }
}

# The hierarchical reading: the top's final database with each partition
# as its Liberty view of this corner, the top's SPEF and the SDC, read as
# sign-off reads them. It runs in openroad, because at_mean_arrival leaves
# the hardened blocks out of the mean by the LEF masters of OpenROAD's
# database; read from Verilog in sta, the partitions' clock pins would count
# as registers. It keeps the register that at_mean_arrival chose for each
# clock.
if {$reading eq "hierarchical"} {
  if {[info commands ::ord::get_db] eq ""} {
    fail "runs in openroad only, whose database names the hardened blocks"
  }
  foreach library [concat $libraries [list $part_view]] {
    if {[catch {read_liberty $library} result]} {
      fail "read_liberty $library: $result"
    }
  }
  checked "read_db $top_odb" {read_db $top_odb}
  set views [get_cells -filter "ref_name == abarb_part" *]
  if {[llength $views] == 0} {
    fail "no abarb_part instance in $top_odb"
  }
  foreach instance $views {
    if {[get_property $instance liberty_cell] eq ""} {
      fail "[get_full_name $instance] is not linked to the view $part_view"
    }
  }
  checked "read_spef $top_spef" {read_spef $top_spef}
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  checked "read_sdc $sdc" {read_sdc $sdc}
  set_propagated_clock [all_clocks]

  set chosen {}
  foreach name [array names ::clock_arrival::chosen] {
    if {![regexp {^([^,]+),(.+)$} $name -> clock pin]} {
      fail "unparsed entry '$name' of ::clock_arrival::chosen"
    }
    if {[dict exists $chosen $clock] && [dict get $chosen $clock] ne $pin} {
      fail "at_mean_arrival chose both [dict get $chosen $clock] and $pin for $clock"
    }
    dict set chosen $clock $pin
  }
  foreach clock $reference_clocks {
    if {![dict exists $chosen $clock]} {
      fail "at_mean_arrival chose no register for $clock"
    }
  }
  set references_file [open $out_dir/references.txt w]
  foreach clock [lsort [dict keys $chosen]] {
    puts $references_file [list $clock [dict get $chosen $clock]]
  }
  close $references_file
  puts "flat_timing: hierarchical reading chose [dict get $chosen]"
  exit 0
}

# The flat session starts the hierarchical reading in an openroad session
# of its own, with the same threads, before it loads anything itself.
set openroad [auto_execok openroad]
if {$openroad eq ""} {
  fail "no openroad for the hierarchical reading"
}
set hierarchical_dir $out_dir/hierarchical
set hierarchical_log $out_dir/hierarchical.log
file delete -force $hierarchical_dir
set ::env(TIMING_READING) hierarchical
set ::env(TIMING_OUT) $hierarchical_dir
set code [catch {
  exec {*}$openroad -no_init -no_splash -exit -threads [sta::thread_count] $script >& $hierarchical_log
} result]
unset ::env(TIMING_READING)
set ::env(TIMING_OUT) $out_dir
if {$code} {
  set verdict [lsearch -inline -regexp [split [read_text $hierarchical_log] "\n"] {^FAIL flat_timing}]
  if {$verdict ne ""} {
    puts $verdict
    exit 1
  }
  fail "the hierarchical reading gave no verdict ([lindex [split $result "\n"] 0]), see $hierarchical_log"
}
set references {}
foreach line [split [read_text $hierarchical_dir/references.txt] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[catch {llength $line} count] || $count != 2} {
    fail "unparsed line '$line' in $hierarchical_dir/references.txt"
  }
  dict set references {*}$line
}
foreach clock $reference_clocks {
  if {![dict exists $references $clock]} {
    fail "the hierarchical reading chose no register for $clock"
  }
  if {[regexp {[\s{}\\]} [dict get $references $clock]]} {
    fail "the hierarchical reading's pin '[dict get $references $clock]' for $clock can't be written in braces"
  }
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
#
# Coupling at a partition pin: read_spef -path drops it. It grounds a
# coupling capacitance on each end that lies on the net being read, and under
# -path a port's node is the partition's pin, whose net is the top's net
# outside, so a coupling capacitance with an end on the port is lost, while
# the same file read alone (the partition's sign-off and its views) grounds
# it on the port. On part-route-5 the extraction puts the long last segment
# of an output's wire on its port node: out_data[203] carries 17.87 fF, 15.4
# fF of it coupling to out_data[100] and out_data[207] at the port, and flat
# timing saw 6.3 fF on the whole net, top included (top-route-12, hold
# -11.9 ps at SS into the merge's buffers, where the views read +45 ps).
# Each partition SPEF is therefore read from a copy in which every coupling
# line with an end on a port of its own net is a grounded capacitance on the
# ends that lie on that net, as the partition's own reading counts it.
proc port_coupling_grounded {source target} {
  set in [open $source]
  set out [open $target w]
  set ports {}
  set net_id ""
  set section ""
  set to_ff ""
  set moved 0
  set moved_cap 0.0
  set totals {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
      set factors {PF 1000.0 FF 1.0 NF 1e6}
      if {![dict exists $factors [string toupper $unit]]} {
        fail "[file tail $source]: capacitance unit '$unit' is not read"
      }
      set to_ff [expr {$scale * [dict get $factors [string toupper $unit]]}]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net_id net_total]} {
      set ports {}
      set section conn
    } elseif {[regexp {^\*(CONN|CAP|RES|INDUC|END)\M} $line -> keyword]} {
      set section [string tolower $keyword]
    } elseif {$section eq "conn" && [regexp {^\*P\s+(\S+)} $line -> port]} {
      if {[llength $ports] == 0} {
        dict set totals $port $net_total
      }
      lappend ports $port
    } elseif {$section eq "cap" && [llength $ports]
              && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> id node1 node2 value]} {
      if {$node1 in $ports || $node2 in $ports} {
        set own {}
        foreach node [list $node1 $node2] {
          if {$node in $ports || [string first "$net_id:" $node] == 0} {
            lappend own "$id $node $value"
          }
        }
        set line [join $own "\n"]
        incr moved
        set moved_cap [expr {$moved_cap + $value}]
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {$to_ff eq ""} {
    fail "[file tail $source] has no *C_UNIT line"
  }
  set totals_ff {}
  dict for {port total} $totals {
    dict set totals_ff $port [expr {$total * $to_ff}]
  }
  return [list $moved [expr {$moved_cap * $to_ff}] $totals_ff]
}

checked "read_spef $top_spef" {read_spef $top_spef}
set grounded_copies {}
set boundary_totals {}
set copy_files {}
set port_coupling {}
foreach instance $copies {
  set file $part_spef
  if {[dict exists $copy_spefs $instance]} {
    set file [dict get $copy_spefs $instance]
  }
  dict set copy_files $instance $file
  if {![dict exists $grounded_copies $file]} {
    file mkdir $out_dir/spef
    set grounded $out_dir/spef/[dict size $grounded_copies].spef
    lassign [port_coupling_grounded $file $grounded] moved moved_cap totals
    dict set grounded_copies $file $grounded
    dict set boundary_totals $file $totals
    lappend port_coupling "[file tail $file] $moved [format %.2f $moved_cap]"
    puts "flat_timing: [file tail $file]: $moved coupling capacitances at a port grounded on their own net"
  }
  set grounded [dict get $grounded_copies $file]
  checked "read_spef -path $instance $file" {read_spef -path $instance $grounded}
}
file delete -force $out_dir/spef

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
foreach entry $port_coupling {
  lassign $entry name moved moved_ff
  puts $annotation_file "port_coupling_grounded $name $moved capacitances ${moved_ff} fF"
}
foreach name $unannotated {
  puts $annotation_file "unannotated $name"
}
close $annotation_file
if {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] unannotated and $partial partially annotated nets, first [lrange $unannotated 0 4] (see $out_dir/annotation.txt)"
}

# Each boundary net must carry in flat timing what the two SPEF give it:
# the top's *D_NET total of its net plus the partition's *D_NET total of
# each copy's inner part on that net, within 1% and 0.02 fF. This is what
# would have shown the coupling that read_spef -path dropped
# (out_data[203]: 6.3 fF where the files give 19.86 fF).
# Returns {pins totals}: each copy pin's top net, and each top net's total
# in fF.
proc top_boundary_nets {file copies} {
  set in [open $file]
  set ids {}
  set pins {}
  set totals {}
  set to_ff ""
  set net ""
  set section ""
  while {[gets $in line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
      set factors {PF 1000.0 FF 1.0 NF 1e6}
      if {![dict exists $factors [string toupper $unit]]} {
        fail "[file tail $file]: capacitance unit '$unit' is not read"
      }
      set to_ff [expr {$scale * [dict get $factors [string toupper $unit]]}]
    } elseif {[regexp {^\*NAME_MAP} $line]} {
      set section names
    } elseif {$section eq "names" && [regexp {^(\*[0-9]+)\s+(\S+)$} $line -> id name]} {
      set plain [string map [list "\\" ""] $name]
      if {$plain in $copies} {
        dict set ids $id $plain
      }
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
      dict set totals $net $total
      set section conn
    } elseif {[regexp {^\*(CAP|RES|INDUC|END)\M} $line]} {
      set section other
    } elseif {$section eq "conn" && [regexp {^\*I\s+(\*[0-9]+):(\S+)} $line -> id pin] && [dict exists $ids $id]} {
      dict set pins [dict get $ids $id]/$pin $net
    }
  }
  close $in
  if {$to_ff eq ""} {
    fail "[file tail $file] has no *C_UNIT line"
  }
  if {[dict size $ids] != [llength $copies]} {
    fail "[file tail $file] names [dict size $ids] of the [llength $copies] partition copies"
  }
  set used {}
  foreach net [lsort -unique [dict values $pins]] {
    dict set used $net [expr {[dict get $totals $net] * $to_ff}]
  }
  return [list $pins $used]
}

lassign [top_boundary_nets $top_spef $copies] top_pins top_totals
set expected {}
foreach instance $copies {
  dict for {port total} [dict get $boundary_totals [dict get $copy_files $instance]] {
    set key $instance/$port
    set group [expr {[dict exists $top_pins $key] ? [dict get $top_pins $key] : $key}]
    if {![dict exists $expected $group]} {
      dict set expected $group [expr {[dict exists $top_totals $group] ? [dict get $top_totals $group] : 0.0}]
    }
    dict set expected $group [expr {[dict get $expected $group] + $total}]
  }
}
set boundary_checked 0
set boundary_off {}
foreach instance $copies {
  dict for {port total} [dict get $boundary_totals [dict get $copy_files $instance]] {
    set key $instance/$port
    set group [expr {[dict exists $top_pins $key] ? [dict get $top_pins $key] : $key}]
    set want [dict get $expected $group]
    sta::redirect_string_begin
    set code [catch {report_net -digits 4 $key} result]
    set text [sta::redirect_string_end]
    if {$code || ![regexp {Wire capacitance: ([0-9.eE+]+)} $text -> wire]} {
      fail "no wire capacitance for the boundary net $key: [string range "$result $text" 0 200]"
    }
    incr boundary_checked
    if {abs($wire - $want) > 0.01 * $want + 0.02} {
      lappend boundary_off "$key [format %.2f $wire] fF for [format %.2f $want]"
    }
  }
}
set annotation_file [open $out_dir/annotation.txt a]
puts $annotation_file "boundary_nets_checked $boundary_checked"
puts $annotation_file "boundary_nets_off [llength $boundary_off]"
foreach entry $boundary_off {
  puts $annotation_file "boundary_off $entry"
}
close $annotation_file
if {$boundary_checked == 0} {
  fail "no boundary net of a partition copy was checked"
}
if {[llength $boundary_off]} {
  fail "[llength $boundary_off] boundary nets carry another capacitance in flat timing than the two SPEF give them, first [lrange $boundary_off 0 2] (see $out_dir/annotation.txt)"
}

# Constraints
# The SDC counts the port budgets from the built tree, so it is read after
# the parasitics and with the tree marked as built. Over the flat design,
# at_mean_arrival would take the partitions' registers into the mean and
# choose another register than the hierarchical reading, which moves every
# port budget. The port budgets are one constraint, so the session reads a
# copy of the SDC in which each [at_mean_arrival CLOCK] names the
# hierarchical reading's register, which the flat netlist holds by the same
# name.
foreach clock $reference_clocks {
  set name [dict get $references $clock]
  set pin [get_pins -quiet [list $name]]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    fail "the hierarchical reading's register $name for $clock is not a pin of the flat design"
  }
  if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
    fail "the hierarchical reading's register $name for $clock is a hierarchical pin in the flat design"
  }
}
set sdc_copy_dir $out_dir/sdc
file delete -force $sdc_copy_dir
file mkdir $sdc_copy_dir
foreach file [sdc_files $sdc] {
  set replacements {}
  foreach clock $reference_clocks {
    lappend replacements "\[at_mean_arrival $clock\]" \
      "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
  }
  set copy [open $sdc_copy_dir/[file tail $file] w]
  puts $copy "# Generated by scripts/flat_timing.tcl from [file normalize $file], for flat timing"
  puts $copy "# in mode $mode at the $corner corner. Each \[at_mean_arrival CLOCK\] of that"
  puts $copy "# file names here the register that the hierarchical reading (abarb_top with"
  puts $copy "# [file tail $part_view]) chose, so that the port budgets count from the same"
  puts $copy "# register as there. Edit the original, not this copy."
  puts -nonewline $copy [string map $replacements [read_text $file]]
  close $copy
}
set flat_sdc $sdc_copy_dir/[file tail $sdc]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
checked "read_sdc $flat_sdc" {read_sdc $flat_sdc}
set_propagated_clock [all_clocks]
if {[array size ::clock_arrival::chosen]} {
  fail "$flat_sdc still chose a register by at_mean_arrival: [array names ::clock_arrival::chosen]"
}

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
puts $figures "references_from hierarchical reading, abarb_top with [file tail $part_view]"
foreach clock [lsort [dict keys $references]] {
  puts $figures "reference_$clock [dict get $references $clock]"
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
