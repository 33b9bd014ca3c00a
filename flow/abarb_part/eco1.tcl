# ECO 1 on the released partition
#
# The patch (scripts/eco_cones.py) lists the cones of the patched synthesis
# that differ from the released one. They come in as new cells, the released
# gates that they replace are swept, the new flops join a core scan chain and
# hang on the existing clock tree, and only new cells are placed. Then rounds
# of extraction, timing at SS and FF, repair and routing run until nothing
# fails. Fill comes last.
package require json

# The stage runs in three sessions, each ending with its database and the
# stage's lists: the edits and the new cells' placement (ECO_STOP_AFTER_EDITS),
# repair and routing (ECO_STOP_AFTER_ROUTING), and the rounds on the
# extraction. ECO_RESUME names the database that a session starts from; the
# start state comes from ECO_DATABASE. The timing graph of the session that
# made the edits kept the released drivers of redriven nets: it read
# +21.4 ps after repair where a new session read -264.0 ps.
set resume [info exists ::env(ECO_RESUME)]
set resume_stage none
read_db [expr {$resume ? $::env(ECO_RESUME) : $::env(ECO_DATABASE)}]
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
set start_block $block
if {$resume} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(ECO_DATABASE)
  set start_block [[$start_db getChip] getBlock]
}
set start [dict create]
foreach inst [$start_block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# The released shapes' extent, from which the views' LEF draws the
# partition's obstructions on M1 to M5. The top was routed against those
# obstructions, so the ECO's wires stay inside them (proc reroute).
set released_box [$start_block getBBox]
set keep_box [list [$released_box xMin] [$released_box yMin] [$released_box xMax] [$released_box yMax]]
set unread_at_start [dict create]
foreach inst [$start_block getInsts] {
  set read 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      incr read
    }
  }
  if {$outputs && !$read} {
    dict set unread_at_start [$inst getName] 1
  }
}
set fill_masters [dict create]
foreach inst [$start_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers

# Routing state: each net's pins and each cell's master and place, as the
# last routing left them (proc reroute)
source $::env(ECO_FASTROUTE_TCL)
proc snapshot {} {
  set ::net_pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set ::net_pins [$net getName] [net_pins $net]
  }
  set ::cell_state [dict create]
  foreach inst [$::block getInsts] {
    dict set ::cell_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set empty_nets {}
set routed_once 0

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

if {!$resume} {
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

# The net of the tree nearest to a point. On a clock tree the net must
# reach a register pin, and it must clock the released instance whose name
# shares the longest start with the new instance's, so that a new register
# or clock gate takes the branch of its neighbours in the RTL and is
# balanced with them (u_regs.g_accepted[1] with u_regs.g_counter[6]).
proc common_start {first second} {
  set length [expr {min([string length $first], [string length $second])}]
  for {set index 0} {$index < $length} {incr index} {
    if {[string index $first $index] ne [string index $second $index]} break
  }
  return $index
}
if {![string is integer -strict $::env(ECO_MAX_FANOUT)]} {
  utl::error FLW 734 "eco1: ECO_MAX_FANOUT is not a number: '$::env(ECO_MAX_FANOUT)'"
}
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc nearest_net {nets x y clock {name ""}} {
  set best ""
  set best_key {}
  set plain [string map {\\ {}} $name]
  foreach net $nets {
    set kin 0
    if {$clock} {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          incr sinks
          set kin [expr {max($kin, [common_start $plain [string map {\\ {}} [[$iterm getInst] getName]]])}]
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
    if {$best eq "" || $kin > [lindex $best_key 0] || ($kin == [lindex $best_key 0] && $distance < [lindex $best_key 1])} {
      set best $net
      set best_key [list $kin $distance]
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

# Released nets whose driver changes: the released driver lets go, and the
# new driver's output joins the net with its buffer tree and loads, so no
# net is destroyed while the global router tracks the changes. The sweep
# then takes the released driver.
set copies {}
foreach entry [dict get $patch redrive] {
  set net [$block findNet [db_name [dict get $entry net]]]
  if {$net eq "NULL"} {
    set net [$block findNet [dict get $entry net]]
  }
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    utl::error FLW 710 "eco1: no driven net [dict get $entry net] in the released database"
  }
  set old_driver [$net getFirstOutput]
  set released_driver [find_inst [dict get $entry driver]]
  if {[$old_driver getInst] ne $released_driver} {
    utl::error FLW 727 "eco1: [dict get $entry net] is driven by [[$old_driver getInst] getName], not by [dict get $entry driver]"
  }
  # A net that nothing reads in the released database needs no new driver
  set read [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr read
    }
  }
  if {!$read} {
    utl::info FLW 728 "eco1: [dict get $entry net] is read by nothing, not redriven"
    continue
  }
  $old_driver disconnect
  # Two released copies of one signal: the second takes a buffer from the
  # first, so that no net is left empty while the global router tracks them
  set source [dict get $entry from net]
  if {[dict exists $new_nets $source]} {
    lappend copies [list $net $source $released_driver]
  } else {
    dict set new_nets $source $net
  }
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
set copy_count 0
foreach copy $copies {
  lassign $copy net source released_driver
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "${prefix}copy_$copy_count"]
  incr copy_count
  [$buffer findITerm A] connect [new_net $source]
  [$buffer findITerm Y] connect $net
  lappend created $buffer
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
# New drivers by the patch's net names, which a redriven net does not keep
set patch_names [dict create]
dict for {name net} $new_nets {
  dict set patch_names [$net getName] $name
}
set drivers [dict create]
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set name [[$iterm getNet] getName]
      if {[dict exists $patch_names $name]} {
        set name [dict get $patch_names $name]
      }
      dict set drivers $name $inst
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
foreach copy $copies {
  lassign $copy net source released_driver
  set buffer [[$net getFirstOutput] getInst]
  add_link $buffer $released_driver
  add_link $buffer $released_driver
}
# A new driver of a released net goes where the released driver stands
foreach entry [dict get $patch redrive] {
  set driver [dict get $drivers [dict get $entry from net]]
  set released_driver [find_inst [dict get $entry driver]]
  add_link $driver $released_driver
  add_link $driver $released_driver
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
proc leaf_net {reference x y {name ""} {clock 0}} {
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
    return [nearest_net [buffer_tree [$bterm getNet]] $x $y $clock $name]
  }
  set inst [find_inst [dict get $reference register]]
  set iterm [$inst findITerm [dict get $reference pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 707 "eco1: [dict get $reference register]/[dict get $reference pin] has no net"
  }
  return [nearest_net [buffer_tree [$iterm getNet]] $x $y $clock $name]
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
    # A clock pin takes a clock tree net that reaches registers
    set clock [expr {[$iterm getSigType] eq "CLOCK"}]
    $iterm connect [leaf_net $reference $x $y [dict get $entry name] $clock]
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

utl::info FLW 711 "eco1: [llength [dict get $patch gates]] gates and [llength [dict get $patch registers]] registers added, [llength $reconnected] released pins reconnected, [llength [dict get $patch redrive]] released nets redriven"

# A new clock gate drives its registers through two levels of buffers, as
# the released gates of the same module do (one buffer, then one for each
# group of about eight registers), so that its registers' clock arrives
# with their neighbours'
proc sibling_gate_buffer {name} {
  set best ""
  set best_length -1
  foreach inst [$::block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]] || [lsearch -exact $::created $inst] >= 0} continue
    set length [common_start [string map {\\ {}} $name] [string map {\\ {}} [$inst getName]]]
    if {$length > $best_length} {
      set best $inst
      set best_length $length
    }
  }
  set loads [[[$best findITerm GCLK] getNet] getITerms]
  foreach iterm $loads {
    if {[$iterm isInputSignal]} {
      return [[$iterm getInst] getMaster]
    }
  }
  utl::error FLW 723 "eco1: the released gate [$best getName] drives no buffer"
}
set gate_buffers 0
foreach entry [dict get $patch registers] {
  set gate [dict get $masters [dict get $entry name]]
  if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
  set master [sibling_gate_buffer [dict get $entry name]]
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set root_buffer [odb::dbInst_create $block $master "${prefix}clkbuf_$gate_buffers"]
  set root_net [odb::dbNet_create $block "${prefix}clknet_$gate_buffers"]
  $root_net setSigType CLOCK
  [$root_buffer findITerm A] connect $gated
  [$root_buffer findITerm Y] connect $root_net
  lappend created $root_buffer
  lassign [dict get $position [$gate getId]] x y
  dict set position [$root_buffer getId] [list $x $y]
  incr gate_buffers
  # Groups of eight by place, each behind its own buffer
  set order [lsort -command {apply {{first second} {
    lassign [dict get $::position [[$first getInst] getId]] x1 y1
    lassign [dict get $::position [[$second getInst] getId]] x2 y2
    expr {$y1 == $y2 ? ($x1 < $x2 ? -1 : ($x1 > $x2)) : ($y1 < $y2 ? -1 : 1)}
  }}} $sinks]
  for {set index 0} {$index < [llength $order]} {incr index 8} {
    set group [lrange $order $index [expr {$index + 7}]]
    set leaf_buffer [odb::dbInst_create $block $master "${prefix}clkbuf_$gate_buffers"]
    set leaf_net [odb::dbNet_create $block "${prefix}clknet_$gate_buffers"]
    $leaf_net setSigType CLOCK
    [$leaf_buffer findITerm A] connect $root_net
    [$leaf_buffer findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
      lassign [dict get $position [[$iterm getInst] getId]] sx sy
      set sum_x [expr {$sum_x + $sx}]
      set sum_y [expr {$sum_y + $sy}]
    }
    dict set position [$leaf_buffer getId] [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lappend created $leaf_buffer
    incr gate_buffers
  }
}
utl::info FLW 724 "eco1: $gate_buffers buffers in the new gates' clock branches"

# Sweep: released gates whose outputs nobody reads any more. A cell that
# no output read in the released database stays: the tree builder's dummy
# loads (clkload*) balance their clock nets.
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
    if {!$outputs || $read || [dict exists $unread_at_start [$inst getName]]} continue
    # A copy buffer whose released loads were swept goes too
    set index [lsearch -exact $created $inst]
    if {$index >= 0} {
      if {![string match "${prefix}copy_*" [$inst getName]]} {
        utl::error FLW 709 "eco1: new cell [$inst getName] drives nothing"
      }
      set created [lreplace $created $index $index]
    } else {
      lappend removed [$inst getName]
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    # Nets left empty go once the global router has finished its round
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend empty_nets [$net getName]
      }
    }
    set sweeping 1
  }
}
utl::info FLW 712 "eco1: [llength $removed] released cells swept"

# Fanout: a released driver that the patch's loads take over the
# constraints' maximum fanout gives them up (a released buffer with 31 loads
# took a 32nd). Two or more new loads move behind a new buffer at their
# centre. A single one moves to the nearest net of the same buffer tree with
# room: the net before the driving buffer, or a net after a buffer on either.
# Taking every new load from the nearest net with room instead sent loads to
# far branches and their registers' outputs (-1,358.1 ps before repair
# against -416.7).
proc tree_neighbours {net} {
  set nets {}
  set driver [$net getFirstOutput]
  set parents {}
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend parents [$input getNet]
      lappend nets [$input getNet]
    }
  }
  foreach level [concat [list $net] $parents] {
    foreach iterm [$level getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}
set fanout_buffers 0
set fanout_moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [net_loads $net] <= $::env(ECO_MAX_FANOUT)} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $position [[$driver getInst] getId]]} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $position [[$iterm getInst] getId]]} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] >= 2} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "${prefix}fanout_$fanout_buffers"]
    set buffered [odb::dbNet_create $block "${prefix}fanout_net_$fanout_buffers"]
    incr fanout_buffers
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set sum_x 0
    set sum_y 0
    foreach iterm $new_loads {
      lassign [dict get $position [[$iterm getInst] getId]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $buffered
    }
    lappend created $buffer
    dict set position [$buffer getId] [list [expr {$sum_x / [llength $new_loads]}] [expr {$sum_y / [llength $new_loads]}]]
  } elseif {[llength $new_loads] == 1} {
    set iterm [lindex $new_loads 0]
    lassign [dict get $position [[$iterm getInst] getId]] x y
    set room {}
    foreach other [tree_neighbours $net] {
      if {[net_loads $other] < $::env(ECO_MAX_FANOUT)} {
        lappend room $other
      }
    }
    if {![llength $room]} {
      utl::warn FLW 736 "eco1: [$net getName] is over the maximum fanout and its tree has no net with room"
      continue
    }
    $iterm disconnect
    $iterm connect [nearest_net $room $x $y 0]
    incr fanout_moved
  }
  if {[net_loads $net] > $::env(ECO_MAX_FANOUT)} {
    utl::warn FLW 736 "eco1: [$net getName] keeps [net_loads $net] loads"
  }
}
utl::info FLW 735 "eco1: fanout, $fanout_buffers new buffers and $fanout_moved loads moved to another net of their tree"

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
  # The scan enable reaches the new flops through buffers of their own, one
  # for each group of sixteen, each fed from the nearest net of the scan_en
  # tree: the 66 flops on the neighbour's enable net read 562 ps of slew
  set se_master [$db findMaster BUFx4f_ASAP7_75t_L]
  for {set index 0} {$index < [llength $order]} {incr index 16} {
    set group [lrange $order $index [expr {$index + 15}]]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [dict get $position [$inst getId]] fx fy
      set sum_x [expr {$sum_x + $fx}]
      set sum_y [expr {$sum_y + $fy}]
    }
    set gx [expr {$sum_x / [llength $group]}]
    set gy [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $se_master "${prefix}scan_en_buf_$index"]
    set enable_net [odb::dbNet_create $block "${prefix}scan_en_$index"]
    [$buffer findITerm A] connect [leaf_net [dict create port scan_en index 0 width 1] $gx $gy]
    [$buffer findITerm Y] connect $enable_net
    lappend created $buffer
    dict set position [$buffer getId] [list $gx $gy]
    foreach inst $group {
      [$inst findITerm SE] connect $enable_net
    }
  }
  set previous $scan_in_net
  set inserted {}
  foreach inst $order {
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

}

# Placement of the new cells alone
# Packed into the gaps around their released neighbours, the patch's cells
# took one 10 um tile from 68% to 85% of its area, and detailed routing
# stalled there with 500 violations. So the global placer first spreads the
# new cells to ECO_PLACE_DENSITY among the released ones, which stay fixed
# (75% and 77% in the two fullest tiles, against 79% in the released
# partition), and each new cell keeps ECO_NEW_CELL_PADDING sites free on
# either side.
proc lock_released {} {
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
  return $locked
}
proc spread_new {} {
  set locked [lock_released]
  global_placement -skip_initial_place -skip_io -density $::env(ECO_PLACE_DENSITY)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
proc legalize_new {} {
  set new_cells {}
  foreach inst $::created {
    lappend new_cells [$inst getName]
  }
  set padding $::env(ECO_NEW_CELL_PADDING)
  set_placement_padding -instances [get_cells $new_cells] -left $padding -right $padding
  set locked [lock_released]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
if {!$resume} {
foreach inst $created {
  lassign [dict get $position [$inst getId]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
global_connect
spread_new
legalize_new
}

# Routing
# The first routing removes every signal and clock wire and routes the
# partition again from a full global route with the flow's layers and
# adjustments. Two other ways failed on this patch: the global router's
# incremental round over the released wires, started with the patch's edits
# (3,177 changed nets), was still in its maze routing after seven minutes, and
# without a first global route in the session it crashed in
# updateDirtyRoutes. Later rounds start from that global route: a net whose
# pins changed, that is new, or that reaches a cell whose master or place
# changed gets a new global route from the router's incremental round, the
# other nets keep theirs, and the detailed router routes every net again
# from those guides. A detailed route over the kept wires stopped with
# DRT-1231 on a released pin whose kept wire met it outside this session's
# access points, and a second detailed route in the same session after that
# stop crashed.
# While the partition routes, blockages on every routing layer cover the die
# outside the released shapes' extent; they are removed before anything is
# written. A new net had run over the top row on M2 to 179.447 um, where the
# released shapes end at 179.411 um, so the ECO's views' LEF reached beyond
# the released one.
proc outline_blockages {} {
  set die [$::block getDieArea]
  lassign $::keep_box x0 y0 x1 y1
  set strips {}
  foreach {ax0 ay0 ax1 ay1} [list [$die xMin] [$die yMin] $x0 [$die yMax] \
                                  $x1 [$die yMin] [$die xMax] [$die yMax] \
                                  $x0 [$die yMin] $x1 $y0 \
                                  $x0 $y1 $x1 [$die yMax]] {
    if {$ax1 > $ax0 && $ay1 > $ay0} {
      lappend strips [list $ax0 $ay0 $ax1 $ay1]
    }
  }
  set top_level [[[$::db getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set blockages {}
  foreach layer [[$::db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    foreach strip $strips {
      lappend blockages [odb::dbObstruction_create $::block $layer {*}$strip]
    }
  }
  return $blockages
}
proc reroute {} {
  set blockages [outline_blockages]
  if {!$::routed_once} {
    set destroyed 0
    foreach net [$::block getNets] {
      if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    utl::info FLW 721 "eco1: wires of $destroyed nets removed, routing the partition again"
    drop_empty_nets
    global_route -congestion_iterations 30 -congestion_report_file $::env(ECO_REPORT_DIR)/eco1_congestion.rpt
    set ::routed_once 1
  } else {
    reroute_changed
  }
  detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco1_route_drc.rpt -verbose 1 -droute_end_iter 64 \
    -drc_report_iter_step 5
  # The session's bounding box keeps the blockages once they are gone; a
  # database read anew has the shapes' own, which the finish session checks
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  snapshot
}
proc drop_empty_nets {} {
  set emptied 0
  foreach name $::empty_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      incr emptied
    }
  }
  set ::empty_nets {}
  utl::info FLW 726 "eco1: $emptied empty nets removed"
}
proc reroute_changed {} {
  set touched 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set changed [expr {![dict exists $::net_pins $name] || [dict get $::net_pins $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getName]
        if {![dict exists $::cell_state $cell] ||
            [dict get $::cell_state $cell] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      incr touched
    }
  }
  global_route -end_incremental -congestion_report_file $::env(ECO_REPORT_DIR)/eco1_congestion.rpt
  drop_empty_nets
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 721 "eco1: $touched nets changed and routed again globally; every net's wires removed for detailed routing"
}

# Pins over their slew or capacitance limit, or within 1% of it, at either
# corner. The listing of violators left out a pin whose capacitance range
# began under the limit (part-eco1-6: eco1_998/Y, 23.02 to 23.13 fF at FF
# against 23.04 fF, which sign-off failed), so the worst pins are listed
# and judged here.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 1000
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> name limit value slack]
        && $slack < 0.01 * $limit} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
proc figures {stage} {
  set hold_figures {}
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
    lappend hold_figures "$corner [expr {$path eq {} ? {none} : [format %.1f [get_property $path slack]]}]"
  }
  set setup [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set setup_slack [expr {$setup eq {} ? 1e9 : [get_property $setup slack]}]
  set electrical [llength [electrical_violators]]
  utl::info FLW 714 "eco1: $stage, setup WNS [format %.1f $setup_slack] ps, hold WNS [join $hold_figures {, }] ps,\
    $electrical slew or capacitance pins over or within 1% of their limit"
  set worst_hold 1e9
  foreach figure $hold_figures {
    set value [lindex $figure 1]
    if {$value ne "none"} {
      set worst_hold [expr {min($worst_hold, $value)}]
    }
  }
  return [list $setup_slack $worst_hold $electrical]
}
# Slew and capacitance: a new driver of a net over the libraries' limit
# takes the next size of its family, up to three times. Released drivers keep their size
# and place, and may only take their faster twin of the same width (an LVT
# INVx1 read 0.8 ps over the slew limit at a released output buffer after a
# full detailed route). The resizer's repair_design is not used because it sizes any driver
# and cannot buffer a net whose loads are marked untouchable (RSZ-3006).
proc size_new_drivers {} {
  set new_ids [dict create]
  foreach inst $::created {
    dict set new_ids [$inst getId] 1
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set drivers [dict create]
    set swapped 0
    foreach name [electrical_violators] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL"} continue
        if {[dict exists $new_ids [$inst getId]]} {
          dict set drivers [$inst getId] $inst
          continue
        }
        set master [$inst getMaster]
        if {![regexp {^(.+)_ASAP7_75t_L$} [$master getName] -> stem]} continue
        set twin [$::db findMaster ${stem}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} {
          replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${stem}_ASAP7_75t_SL] 0]
          incr swapped
        }
      }
    }
    set sized 0
    set buffered 0
    foreach inst [dict values $drivers] {
      set master [[$inst getMaster] getName]
      set done 0
      if {[regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(L|SL)$} $master -> family size suffix vt]} {
        foreach bigger [list [expr {$size + 1}] [expr {$size + 2}] [expr {$size * 2}]] {
          set lib_cell [get_lib_cells -quiet */${family}x${bigger}${suffix}_ASAP7_75t_$vt]
          if {[llength $lib_cell]} {
            set cell [get_cells -quiet [$inst getName]]
            if {[llength $cell]} {
              replace_cell $cell [lindex $lib_cell 0]
              incr sized
              set done 1
            }
            break
          }
        }
      }
      if {$done || [string match "${::prefix}slew_*" [$inst getName]]} continue
      # A gate of the largest size drives its loads through a buffer beside it
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [$iterm getNet]
        set buffer [odb::dbInst_create $::block [$::db findMaster BUFx4f_ASAP7_75t_L] "${::prefix}slew_$::slew_buffers"]
        set driven [odb::dbNet_create $::block "${::prefix}slew_net_$::slew_buffers"]
        incr ::slew_buffers
        $iterm disconnect
        $iterm connect $driven
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $loads
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        lappend ::created $buffer
        incr buffered
      }
    }
    # A sized or buffered net's parasitics are stale, and the resizer
    # refuses to start on stale parasitics (EST-0104)
    if {$sized || $buffered || $swapped} {
      if {$buffered} {
        legalize_new
      }
      estimate_parasitics -placement
      if {$::spef ne ""} {
        foreach corner {slow fast} {
          read_spef -corner $corner $::spef
        }
      }
    }
    set sized [expr {$sized + $buffered + $swapped}]
    utl::info FLW 722 "eco1: slew and capacitance pass [expr {$pass + 1}], [llength [dict values $drivers]] new drivers over the limit, [expr {$sized - $buffered - $swapped}] sized, $buffered buffered, $swapped released drivers swapped to SLVT"
    if {!$sized} break
  }
}

# Hold that the resizer leaves (RSZ-0064, seen on the SI pin of a register
# whose branch is clocked later than the counter before it in the chain):
# a delay cell in front of each endpoint still failing, up to three passes.
# Endpoints within the margin but not failing are left alone, since a delay
# cell costs them about 30 ps of setup.
set hold_cells 0
set slew_buffers 0
# With a setup floor (before routing), an endpoint whose setup slack is
# under the floor plus a delay cell's worst delay at SS (150 ps, read at a
# register file's write pin) is left to the rounds.
proc pad_hold {{setup_floor ""}} {
  set master [$::db findMaster HB4xp67_ASAP7_75t_L]
  for {set pass 0} {$pass < 3} {incr pass} {
    set pins [dict create]
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 50 -sort_by_slack] {
        if {[get_property $path slack] >= 0} continue
        set pin [get_property $path endpoint]
        # Output ports have no cell to pad
        if {[string first / [get_full_name $pin]] < 0} continue
        dict set pins [get_full_name $pin] $pin
      }
    }
    if {$setup_floor ne ""} {
      foreach name [dict keys $pins] {
        if {[get_property [dict get $pins $name] slack_max] < $setup_floor + 150} {
          dict unset pins $name
        }
      }
    }
    if {![dict size $pins]} return
    foreach name [dict keys $pins] {
      set cell [get_full_name [get_cells -of_objects [dict get $pins $name]]]
      set inst [$::block findInst $cell]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [db_name $cell]]
      }
      set iterm [$inst findITerm [file tail $name]]
      set net [$iterm getNet]
      set delay [odb::dbInst_create $::block $master "${::prefix}hold_$::hold_cells"]
      set delayed [odb::dbNet_create $::block "${::prefix}hold_net_$::hold_cells"]
      incr ::hold_cells
      $iterm disconnect
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $delayed
      $iterm connect $delayed
      lassign [centre $inst] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      lappend ::created $delay
    }
    utl::info FLW 725 "eco1: hold pass [expr {$pass + 1}], delay cells before [dict size $pins] endpoints"
    estimate_parasitics -placement
    if {$::spef ne ""} {
      foreach corner {slow fast} {
        read_spef -corner $corner $::spef
      }
    }
  }
}

# Repair with new cells alone: the new drivers are sized for slew, and hold
# is repaired by buffers, which the resizer inserts on the endpoints' nets
proc repair {setup_margin hold_margin {hold_setup_margin 0}} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] 1
  }
  size_new_drivers
  # Setup: new cells may be sized and buffered, released ones only swapped
  # for a twin of the same width, so that no released cell moves. The
  # resizer's footprint match still let one released buffer grow (BUFx2 to
  # BUFx3), which the placement of new cells alone cannot make room for: a
  # released cell that changes width takes its released master back and is
  # kept from the next try.
  for {set pass 0} {$pass < 3} {incr pass} {
    repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_gate_cloning -skip_buffer_removal \
      -skip_pin_swap -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
    set reverted 0
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {![dict exists $::start $name]} continue
      set released [lindex [dict get $::start $name] 0]
      if {[[$inst getMaster] getName] eq $released} continue
      if {[[$inst getMaster] getWidth] == [[$::db findMaster $released] getWidth]} continue
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$released] 0]
      set_dont_touch [get_cells [$inst getName]]
      incr reverted
    }
    utl::info FLW 729 "eco1: repair pass [expr {$pass + 1}], $reverted released cells back to their released width"
    if {!$reverted} break
  }
  pad_hold [expr {$hold_setup_margin > 0 ? $hold_setup_margin : ""}]
  set added {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
      lappend ::created $inst
    }
  }
  return $added
}

proc write_state {stage} {
  write_db $::env(ECO_REPORT_DIR)/eco1_$stage.odb
  set file [open $::env(ECO_REPORT_DIR)/eco1_${stage}_state.tcl w]
  set names {}
  foreach inst $::created {
    lappend names [$inst getName]
  }
  puts $file [list set resume_stage $stage]
  puts $file [list set created_names $names]
  puts $file [list set removed $::removed]
  puts $file [list set hold_cells $::hold_cells]
  puts $file [list set slew_buffers $::slew_buffers]
  close $file
}
if {!$resume} {
  drop_empty_nets
  write_state edited
  if {[info exists ::env(ECO_STOP_AFTER_EDITS)]} {
    exit
  }
} else {
  source [file rootname $::env(ECO_RESUME)]_state.tcl
  set created {}
  foreach name $created_names {
    lappend created [$block findInst $name]
  }
  set empty_nets {}
  utl::info FLW 730 "eco1: resumed from $::env(ECO_RESUME) ($resume_stage), [llength $created] new cells"
}

if {$resume_stage ne "routed"} {
# Before routing: every net on the placement estimate. The released
# extraction keeps the old pins of each changed net, and read with it the
# patch met setup by 23.6 ps before routing and missed by 273 ps after. The
# estimate reads the released partition 40 ps better than sign-off, so
# setup is repaired with ECO_PREROUTE_SETUP_MARGIN_PS and hold with
# ECO_PREROUTE_HOLD_MARGIN_PS to spare. On the routed patch it read 58 ps
# better than sign-off (-264.0 against -322.5 ps).
set spef ""
estimate_parasitics -placement
figures "before routing"
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set file [open $::env(ECO_REPORT_DIR)/eco1_slew_before_routing.rpt w]
puts $file $slew_text
close $file
# Legalizing moves the repair's cells, and the resizer's view goes stale
# with them (+56.6 ps read after one repair, -264.0 ps in a new session), so
# each repair is followed by a fresh estimate, up to four times, until setup
# keeps half its margin. Hold repair may not take setup below that half: with
# no floor, buffers at the register files' write pins, whose new cones are
# also the longest paths, took setup from +90.8 to +7.7 ps (part-eco1-5),
# where routing had cost try 3 of part-eco1-4 167 ps.
set keep [expr {$::env(ECO_PREROUTE_SETUP_MARGIN_PS) / 2.0}]
for {set pass 1} {$pass <= 4} {incr pass} {
  set added [repair $::env(ECO_PREROUTE_SETUP_MARGIN_PS) $::env(ECO_PREROUTE_HOLD_MARGIN_PS) $keep]
  utl::info FLW 716 "eco1: [llength $added] cells added before routing"
  legalize_new
  estimate_parasitics -placement
  lassign [figures "before routing, repair $pass"] setup hold electrical
  if {$setup >= $keep && $hold >= 0 && !$electrical} break
}
figures "before routing, repaired"
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} -digits 1 \
  > $::env(ECO_REPORT_DIR)/eco1_setup_before_routing.rpt
if {[info exists ::env(ECO_STOP_BEFORE_ROUTING)]} {
  write_db $::env(ECO_REPORT_DIR)/eco1_before_routing.odb
  exit
}
reroute

write_state routed
if {[info exists ::env(ECO_STOP_AFTER_ROUTING)]} {
  exit
}
} else {
  set routed_once 1
  snapshot
  set last_route $::env(ECO_RESUME)
  # The incremental global route needs a global route of the session first;
  # over the routed wires it routes no net
  global_route -congestion_iterations 30
}

# Rounds on the extraction until nothing fails, up to ECO_ROUNDS extractions
# with a repair and a route after each but the last. Each round routes every
# net again in detail, which moved hold by a few ps at endpoints that the
# round had left alone (try 3 of part-eco1-4: -1.1 ps mended, -1.6 ps after
# the route at others, with 45 endpoints at FF within 6 ps), so hold is
# repaired to ECO_HOLD_MARGIN_PS and the rounds stop once nothing fails.
define_process_corner -ext_model_index 0 X
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set rounds $::env(ECO_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::env(ECO_REPORT_DIR)/eco1_round.spef
  set spef $::env(ECO_REPORT_DIR)/eco1_round.spef
  read_spef -corner slow $::env(ECO_REPORT_DIR)/eco1_round.spef
  read_spef -corner fast $::env(ECO_REPORT_DIR)/eco1_round.spef
  lassign [figures "round $round, extracted"] setup hold electrical
  report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} -digits 1 \
    > $::env(ECO_REPORT_DIR)/eco1_setup_round_$round.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full -fields {fanout cap slew} -digits 1 \
    > $::env(ECO_REPORT_DIR)/eco1_hold_round_$round.rpt
  if {$setup >= 0 && $hold >= 0 && !$electrical} break
  if {$round == $rounds} {
    utl::warn FLW 715 "eco1: violations remain after the last round"
    break
  }
  global_route -start_incremental
  set stopped [catch {repair 10 $hold_margin} added]
  if {$stopped} {
    utl::warn FLW 731 "eco1: round $round's repair stopped: $added"
    set added {}
    foreach inst [$block getInsts] {
      if {![dict exists $cell_state [$inst getName]]} {
        lappend added $inst
        lappend created $inst
      }
    }
  }
  utl::info FLW 716 "eco1: round $round added [llength $added] cells"
  set resized_now 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cell_state $name] && [lindex [dict get $cell_state $name] 0] ne [[$inst getMaster] getName]} {
      incr resized_now
    }
  }
  if {![llength $added] && !$resized_now} {
    global_route -end_incremental
    utl::warn FLW 717 "eco1: the repair changed nothing, violations remain"
    break
  }
  legalize_new
  reroute
  # The database as the detailed router left it: the extraction of the next
  # round drops the router's patches (sign-off then read 7,578 Min_Area
  # violations on M2 and 8,982 via enclosures)
  set last_route $::env(ECO_REPORT_DIR)/eco1_round_${round}_routed.odb
  write_db $last_route
  if {$stopped} break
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


# Fill and the output come from the last routed database, in a session of
# its own (flow/abarb_part/eco1_finish.tcl): this session's database has
# been extracted since, and has lost the router's patches
set file [open $::env(ECO_REPORT_DIR)/eco1_last_route.txt w]
puts $file $last_route
close $file
utl::info FLW 737 "eco1: the output comes from $last_route"
