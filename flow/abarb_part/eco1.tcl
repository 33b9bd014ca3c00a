# ECO 1 on the released partition: per-line accepted counters
#
# The patch (scripts/eco_cones.py) lists the cones of the patched synthesis
# that differ from the released one. They come in as new cells, the released
# gates that they replace are swept, the new flops join a core scan chain and
# hang on the existing clock tree, and only new cells are placed. Then rounds
# of extraction, timing at SS and FF, repair with new cells and incremental
# routing run until nothing fails. Fill comes last.
package require json

read_db $::env(ECO_DATABASE)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# Hold may use the kit's delay cells, as in the tree stage's repair
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
source $::env(LAYER_PARASITICS_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

# Start state
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set fill_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file

# Names in the database escape the brackets of a bus bit
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 701 "eco1: no instance $name in the released database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets reached from a net through buffers alone: a repaired data net or a
# clock tree below its root
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The net of the tree nearest to a point, among those that reach a register
# pin when the root is a clock
proc nearest_net {nets x y clock} {
  set best ""
  set best_distance -1
  foreach net $nets {
    if {$clock} {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          incr sinks
        }
      }
      if {!$sinks} continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {![llength $bterms]} continue
      set box [[lindex $bterms 0] getBBox]
      set point [list [$box xMin] [$box yMin]]
    } else {
      set point [centre [$driver getInst]]
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# New nets of the patch, and the new registers' outputs
set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
      utl::error FLW 702 "eco1: net $name exists already"
    }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

# Instances
set created {}
set masters [dict create]
foreach entry [concat [dict get $patch gates] [dict get $patch registers]] {
  set name [dict get $entry name]
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL"} {
    utl::error FLW 703 "eco1: no master [dict get $entry master]"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 704 "eco1: instance $name exists already"
  }
  lappend created $inst
  dict set masters $name $inst
}
foreach entry [dict get $patch registers] {
  set inst [dict get $masters [dict get $entry name]]
  foreach pin [dict get $entry outputs] {
    [$inst findITerm $pin] connect [new_net "${prefix}q_[$inst getId]_$pin"]
  }
}
foreach entry [dict get $patch gates] {
  set inst [dict get $masters [dict get $entry name]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $entry pins $pin]} {
      set reference [dict get $entry pins $pin]
      if {![dict exists $reference net]} {
        utl::error FLW 705 "eco1: output $pin of [dict get $entry name] drives a leaf"
      }
      $iterm connect [new_net [dict get $reference net]]
    }
  }
}

# First positions: each new cell at the mean of the released cells that it
# meets through leaves and reconnected pins, then relaxed over new neighbours
set anchors [dict create]
set links [dict create]
proc add_link {inst other} {
  dict lappend ::links [$inst getId] $other
}
proc released_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    utl::error FLW 710 "eco1: no driven net $name in the released database"
  }
  return $net
}
proc reference_anchor {reference} {
  if {[dict exists $reference released_net]} {
    return [[[released_net [dict get $reference released_net]] getFirstOutput] getInst]
  }
  if {[dict exists $reference register]} {
    return [find_inst [dict get $reference register]]
  }
  if {[dict exists $reference new_register]} {
    return [dict get $::masters [dict get $reference new_register]]
  }
  return ""
}
set drivers [dict create]
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set drivers [[$iterm getNet] getName] $inst
    }
  }
}
foreach entry [concat [dict get $patch gates] [dict get $patch registers]] {
  set inst [dict get $masters [dict get $entry name]]
  dict for {pin reference} [dict get $entry pins] {
    set other [reference_anchor $reference]
    if {$other ne ""} {
      add_link $inst $other
    } elseif {[dict exists $reference net] && [dict exists $drivers [dict get $reference net]]} {
      set driver [dict get $drivers [dict get $reference net]]
      add_link $inst $driver
      add_link $driver $inst
    }
  }
}
foreach entry [dict get $patch reconnect] {
  set inst [find_inst [dict get $entry register]]
  set reference [dict get $entry to]
  if {[dict exists $reference net] && [dict exists $drivers [dict get $reference net]]} {
    add_link [dict get $drivers [dict get $reference net]] $inst
  }
}
set core [$block getCoreArea]
set position [dict create]
foreach inst $created {
  dict set position [$inst getId] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $created {
    set id [$inst getId]
    if {![dict exists $links $id]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [dict get $links $id] {
      if {[dict exists $position [$other getId]] && [lsearch -exact $created $other] >= 0} {
        lassign [dict get $position [$other getId]] x y
      } else {
        lassign [centre $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    dict set position $id [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# Leaves: a released register's or macro's output, a port or a constant,
# each taken from the nearest net of its buffer tree
set tie_count 0
proc leaf_net {reference x y} {
  if {[dict exists $reference net]} {
    return [new_net [dict get $reference net]]
  }
  if {[dict exists $reference released_net]} {
    return [nearest_net [buffer_tree [released_net [dict get $reference released_net]]] $x $y 0]
  }
  if {[dict exists $reference new_register]} {
    set inst [dict get $::masters [dict get $reference new_register]]
    return [[$inst findITerm [dict get $reference pin]] getNet]
  }
  if {[dict exists $reference const]} {
    set master [$::db findMaster [expr {[dict get $reference const] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
    set tie [odb::dbInst_create $::block $master "${::prefix}tie_$::tie_count"]
    set net [odb::dbNet_create $::block "${::prefix}tie_net_$::tie_count"]
    incr ::tie_count
    lappend ::created $tie
    dict set ::position [$tie getId] [list $x $y]
    [$tie findITerm [expr {[dict get $reference const] ? "H" : "L"}]] connect $net
    return $net
  }
  if {[dict exists $reference port]} {
    set name [dict get $reference port]
    if {[dict get $reference width] > 1} {
      append name "\[[dict get $reference index]\]"
    }
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 706 "eco1: no port $name"
    }
    set root [$bterm getNet]
    set clock [expr {[$root getSigType] eq "CLOCK"}]
    return [nearest_net [buffer_tree $root] $x $y $clock]
  }
  set inst [find_inst [dict get $reference register]]
  set iterm [$inst findITerm [dict get $reference pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 707 "eco1: [dict get $reference register]/[dict get $reference pin] has no net"
  }
  set root [$iterm getNet]
  set clock [regexp {^ICG} [[$inst getMaster] getName]]
  return [nearest_net [buffer_tree $root] $x $y $clock]
}

foreach entry [concat [dict get $patch gates] [dict get $patch registers]] {
  set inst [dict get $masters [dict get $entry name]]
  lassign [dict get $position [$inst getId]] x y
  dict for {pin reference} [dict get $entry pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 708 "eco1: [dict get $entry name] has no pin $pin"
    }
    if {[$iterm isOutputSignal]} continue
    $iterm connect [leaf_net $reference $x $y]
  }
}

# Released registers whose input now comes from a new cone
set reconnected {}
foreach entry [dict get $patch reconnect] {
  set inst [find_inst [dict get $entry register]]
  set iterm [$inst findITerm [dict get $entry pin]]
  lassign [centre $inst] x y
  set net [leaf_net [dict get $entry to] $x $y]
  $iterm disconnect
  $iterm connect $net
  lappend reconnected "[$inst getName]/[dict get $entry pin]"
}
utl::info FLW 711 "eco1: [llength [dict get $patch gates]] gates and [llength [dict get $patch registers]] registers added, [llength $reconnected] released pins reconnected"

# Sweep: released gates whose outputs nobody reads any more
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP)} [$master getName]]} continue
    set outputs 0
    set read 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        incr read
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr read
          break
        }
      }
    }
    if {!$outputs || $read} continue
    if {[lsearch -exact $created $inst] >= 0} {
      utl::error FLW 709 "eco1: new cell [$inst getName] drives nothing"
    }
    lappend removed [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    set sweeping 1
  }
}
utl::info FLW 712 "eco1: [llength $removed] released cells swept"

# Scan: the new flops go into the core chain element nearest to their centre,
# in nearest-neighbour order, each SI from the element before it
set scan_flops {}
foreach entry [dict get $patch registers] {
  if {[dict get $entry scan]} {
    lappend scan_flops [dict get $masters [dict get $entry name]]
  }
}
set file [open $::env(ECO_SCAN_CHAINS)]
set chains [json::json2dict [read $file]]
close $file
if {[llength $scan_flops]} {
  set sum_x 0
  set sum_y 0
  foreach inst $scan_flops {
    lassign [dict get $position [$inst getId]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $scan_flops]}]
  set centre_y [expr {$sum_y / [llength $scan_flops]}]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance -1
  foreach chain [dict get $chains chains] {
    if {[dict get $chain clock] ne "core_clk"} continue
    set elements [dict get $chain elements]
    # An element with a successor, so the insertion has an SI to take over
    for {set index 0} {$index < [llength $elements] - 1} {incr index} {
      set element [lindex $elements $index]
      set distance [expr {abs([dict get $element x] * $dbu - $centre_x) + abs([dict get $element y] * $dbu - $centre_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list [dict get $chain index] $index]
        set best_distance $distance
      }
    }
  }
  lassign $best chain_index element_index
  set chain [lindex [dict get $chains chains] $chain_index]
  set elements [dict get $chain elements]
  set before_inst [find_inst [string map {\\ {}} [dict get [lindex $elements $element_index] name]]]
  set after_inst [find_inst [string map {\\ {}} [dict get [lindex $elements [expr {$element_index + 1}]] name]]]
  set scan_in_net [[$after_inst findITerm SI] getNet]
  set scan_enable [[$before_inst findITerm SE] getNet]

  # Order from the element before
  set order {}
  set left $scan_flops
  lassign [centre $before_inst] x y
  while {[llength $left]} {
    set best_index 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [dict get $position [[lindex $left $index] getId]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
    }
    set inst [lindex $left $best_index]
    lappend order $inst
    set left [lreplace $left $best_index $best_index]
    lassign [dict get $position [$inst getId]] x y
  }
  set previous $scan_in_net
  set inserted {}
  foreach inst $order {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    lassign [dict get $position [$inst getId]] x y
    lappend inserted [dict create kind flop name [$inst getName] master [[$inst getMaster] getName] \
      length 1 inversions 1 x [format %.3f [expr {double($x) / $dbu}]] y [format %.3f [expr {double($y) / $dbu}]]]
  }
  [$after_inst findITerm SI] disconnect
  [$after_inst findITerm SI] connect $previous
  set elements [linsert $elements [expr {$element_index + 1}] {*}$inserted]
  dict set chain elements $elements
  dict set chain length [expr {[dict get $chain length] + [llength $order]}]
  dict set chain inversions [expr {[dict get $chain inversions] + [llength $order]}]
  set all_chains [lreplace [dict get $chains chains] $chain_index $chain_index $chain]
  dict set chains chains $all_chains
  utl::info FLW 713 "eco1: [llength $order] flops into chain $chain_index after [$before_inst getName], length [dict get $chain length]"
}

# The chain report, in the flow's own form
set file [open $::env(ECO_SCAN_CHAINS_OUT) w]
puts $file "\{"
puts $file "  \"design\": \"[dict get $chains design]\","
puts $file "  \"chains\": \["
set chain_texts {}
foreach chain [dict get $chains chains] {
  set element_texts {}
  foreach element [dict get $chain elements] {
    set fields {}
    foreach key [dict keys $element] {
      set value [dict get $element $key]
      if {$key in {length inversions x y}} {
        lappend fields "\"$key\": $value"
      } else {
        lappend fields "\"$key\": \"[string map {\\ \\\\ \" \\\"} $value]\""
      }
    }
    lappend element_texts "        \{[join $fields {, }]\}"
  }
  set head {}
  foreach key [dict keys $chain] {
    if {$key eq "elements"} continue
    set value [dict get $chain $key]
    if {[string is double -strict $value]} {
      lappend head "      \"$key\": $value"
    } else {
      lappend head "      \"$key\": \"$value\""
    }
  }
  lappend chain_texts "    \{\n[join $head ",\n"],\n      \"elements\": \[\n[join $element_texts ",\n"]\n      \]\n    \}"
}
puts $file [join $chain_texts ",\n"]
puts $file "  \]"
puts $file "\}"
close $file

# Placement of the new cells alone
proc legalize_new {} {
  set new_ids [dict create]
  foreach inst $::created {
    dict set new_ids [$inst getId] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_ids [$inst getId]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $created {
  lassign [dict get $position [$inst getId]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
global_connect
legalize_new

# Nets to route again: every net of a new cell, of a reconnected pin and of
# a swept cell's neighbours
proc reroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco1_route_drc.rpt -verbose 1 -droute_end_iter 64
}
proc touched_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
set touched [touched_nets $created]
foreach pin $reconnected {
  set inst [$block findInst [file dirname $pin]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set touched [$net getName] $net
  }
}
reroute [dict values $touched]

# Repair rounds on the extraction, with every released cell untouchable
proc figures {stage} {
  set hold_figures {}
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
    lappend hold_figures "$corner [expr {$path eq {} ? {none} : [format %.1f [get_property $path slack]]}]"
  }
  set setup [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set setup_slack [expr {$setup eq {} ? 1e9 : [get_property $setup slack]}]
  utl::info FLW 714 "eco1: $stage, setup WNS [format %.1f $setup_slack] ps, hold WNS [join $hold_figures {, }] ps,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  set worst_hold 1e9
  foreach figure $hold_figures {
    set value [lindex $figure 1]
    if {$value ne "none"} {
      set worst_hold [expr {min($worst_hold, $value)}]
    }
  }
  return [list $setup_slack $worst_hold [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}
proc released_untouchable {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}
# New nets are timed on the placement estimate until they are extracted
define_process_corner -ext_model_index 0 X
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
for {set round 1} {$round <= 4} {incr round} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::env(ECO_REPORT_DIR)/eco1_round.spef
  estimate_parasitics -placement
  read_spef -corner slow $::env(ECO_REPORT_DIR)/eco1_round.spef
  read_spef -corner fast $::env(ECO_REPORT_DIR)/eco1_round.spef
  lassign [figures "round $round, extracted"] setup hold electrical
  if {$setup >= 0 && $hold >= $hold_margin && !$electrical} break
  if {$round == 4} {
    utl::warn FLW 715 "eco1: violations remain after the last round"
    break
  }
  set before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] 1
  }
  global_route -start_incremental
  released_untouchable 1
  repair_design
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  released_untouchable 0
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_insts [$inst getName]]} {
      lappend added $inst
      lappend created $inst
    }
  }
  utl::info FLW 716 "eco1: round $round added [llength $added] cells"
  if {![llength $added]} {
    utl::warn FLW 717 "eco1: the repair added nothing, violations remain"
    break
  }
  legalize_new
  reroute [dict values [touched_nets $added]]
}

# Released cells that the ECO resized or moved, which [frozen] must list
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    utl::info FLW 718 "eco1: released cell $name resized from $master"
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    utl::info FLW 719 "eco1: released cell $name moved"
  }
}
utl::info FLW 720 "eco1: [llength $created] cells added, [llength $removed] removed, $resized resized, $moved moved"
set file [open $::env(ECO_REPORT_DIR)/eco1_removed.txt w]
puts $file [join $removed "\n"]
close $file

filler_placement [dict keys $fill_masters]
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
