# Clock tree of abarb_top
#
# Sourced twice. As PRE_CTS_TCL it builds core_clk's trunk and hands its
# register nets, the clock gates' outputs and ring_clk to the stock tree
# step through CTS_ARGS. As POST_CTS_TCL it balances the top's registers
# against the partitions' own insertion delay, and then runs the repair
# script named in CTS_REPAIR_TCL. Hooks are sourced inside a procedure, so
# what both halves share is global.
set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Cells
# All three come from the kit's clock-cell list. The trunk's long runs take
# the strongest buffer, the taps the next, and the delay stages the smallest,
# which gives the most delay for its area.
set ::trunk_cell BUFx16f_ASAP7_75t_L
set ::tap_cell BUFx12f_ASAP7_75t_L
set ::delay_cell BUFx4_ASAP7_75t_L
foreach cell [list $::trunk_cell $::tap_cell $::delay_cell] {
  if {$cell ni $::env(CTS_BUF_LIST)} {
    utl::error FLW 871 "cts.tcl: $cell is not in the kit's clock-cell list"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Loads of a net, as timing pins
proc net_loads {net} {
  return [lmap pin [get_pins -of_objects $net] {
    if {[sta::pin_direction $pin] ne "input"} continue
    set pin
  }]
}

proc net_driver {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[sta::pin_direction $pin] eq "output"} {
      return [$pin instance]
    }
  }
  return ""
}

# A buffer's input, or a clock gate's clock input
proc input_pin {inst} {
  set gate [is_clock_gate $inst]
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::pin_direction $pin] ne "input"} continue
    if {$gate && [file tail [get_full_name $pin]] ne "CLK"} continue
    return $pin
  }
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_partition_pin {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

proc is_clock_gate {inst} {
  return [string match ICG* [get_property $inst ref_name]]
}

# A buffer between a net and some of its loads, placed at x y. A buffer that
# serves a region's registers joins the region's group, since the legalizer
# keeps every other cell out of a region. The tree builder skips a net whose
# driver is a timing cell of its buffer list, which insert_buffer makes, so
# these buffers are marked as netlist cells.
proc clock_buffer {name cell net pins x y} {
  set inst [insert_buffer -buffer_cell $cell -net [[sta::sta_to_db_net $net] getName] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_clk]
  set buffer [sta::sta_to_db_inst $inst]
  $buffer setSourceType NETLIST
  set group [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  return [get_nets -of_objects [lindex $pins 0]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Balance
# The partitions' registers see core_clk at their pin's arrival plus the
# insertion delay that their Liberty gives the pin as a clock tree path, and
# their mean is the target. Each group of the top's registers (those behind
# one clock gate, or on one leaf net of the tree) gets delay stages ahead of
# it until its mean arrival meets the target, so the port registers arrive
# at the mean. A gate's group is delayed at the gate's clock pin. The slow
# corner decides.
proc partition_insertion {pin} {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  set clock [[[sta::sta_to_db_pin $pin] getMTerm] getName]
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match *[$master getName]* [file tail $lib]]} continue
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {[regexp "pin\\(\"$clock\"\\).*?max_clock_tree_path.*?values\\(\"(\[-0-9.e\]+)\"\\)" $text -> delay]} {
      return $delay
    }
  }
  utl::error FLW 873 "cts.tcl: no clock tree path for [get_full_name $pin] in SLOW_LIB_FILES"
}

proc slow_arrival {corners} {
  return [expr {[tcl::mathfunc::max {*}[dict values $corners]] * 1e12}]
}

# The clock gate above a leaf of the tree builder's, if any
proc clock_gate_above {inst} {
  while {$inst ne ""} {
    if {[is_clock_gate $inst]} {
      return $inst
    }
    if {[get_property $inst ref_name] ni $::env(CTS_BUF_LIST) || [string match clock_* [get_full_name $inst]]} {
      return ""
    }
    set inst [net_driver [get_nets -of_objects [input_pin $inst]]]
  }
  return ""
}

# The branch buffer (clock_gates_*, clock_registers_*) above a pin, if any
proc branch_above {pin} {
  set inst [net_driver [get_nets -of_objects $pin]]
  while {$inst ne ""} {
    set name [get_full_name $inst]
    if {[string match clock_gates_* $name] || [string match clock_registers_* $name]} {
      return $inst
    }
    if {[string match clock_t* $name] || [get_property $inst ref_name] ni $::env(CTS_BUF_LIST)} {
      return ""
    }
    set inst [net_driver [get_nets -of_objects [input_pin $inst]]]
  }
  return ""
}

# {group {points PINS arrivals PS}}: where each group is delayed, and the
# arrivals of its registers. A leaf net's group is named by its first
# register, which stays in it when stages go in ahead. Where the leaf buffer
# drives the group alone, the stages go in ahead of it, so that the leaf
# buffer still drives the registers.
proc clock_groups {} {
  estimate_parasitics -placement
  set by_net {}
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set net [get_nets -of_objects $pin]
    set gate [clock_gate_above [net_driver $net]]
    if {$gate ne ""} {
      set key [get_full_name $gate]
      dict set groups $key points [list [input_pin $gate]]
      dict lappend groups $key arrivals [slow_arrival $corners]
    } else {
      dict lappend by_net [get_full_name $net] [list [get_full_name $pin] $pin [slow_arrival $corners]]
    }
  }
  dict for {net members} $by_net {
    set members [lsort -index 0 $members]
    set key [lindex $members 0 0]
    set points [lmap member $members { lindex $member 1 }]
    set driver [net_driver [get_nets $net]]
    if {[llength [net_loads [get_nets $net]]] == [llength $points]
        && [get_property $driver ref_name] in $::env(CTS_BUF_LIST)} {
      set points [list [input_pin $driver]]
    }
    dict set groups $key points $points
    dict set groups $key arrivals [lmap member $members { lindex $member 2 }]
  }
  return $groups
}

proc partition_target {} {
  set arrivals {}
  foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $inst] {
      if {[file tail [get_full_name $pin]] ne "core_clk"} continue
      set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
      lappend arrivals [expr {[slow_arrival $corners] + [partition_insertion $pin]}]
    }
  }
  return [mean $arrivals]
}

proc delay_stages {count points x y} {
  set cell [expr {[llength $points] > 8 ? $::tap_cell : $::delay_cell}]
  for {set stage 0} {$stage < $count} {incr stage} {
    clock_buffer clock_delay_[incr ::delay_stages] $cell [get_nets -of_objects [lindex $points 0]] $points $x $y
    set cell $::delay_cell
  }
}

# Delay that every group under a branch needs goes in once, ahead of the
# branch buffer. It counts a long step, so that no group passes the target,
# and each later round counts the step that the one before it measured.
proc balance_core_clock {} {
  # The flow's SDC brings the project's clock arrival helpers. The stage's
  # own copy of the SDC, written by the flow, does not.
  if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set ::delay_stages 0
  set step 35.0
  set groups [clock_groups]
  set target [partition_target]
  set shared {}
  dict for {key group} $groups {
    set branch [branch_above [lindex [dict get $group points] 0]]
    if {$branch eq ""} continue
    set late [expr {$target - [mean [dict get $group arrivals]]}]
    set name [get_full_name $branch]
    if {![dict exists $shared $name] || $late < [dict get $shared $name]} {
      dict set shared $name $late
    }
  }
  dict for {name late} $shared {
    set input [input_pin [get_cells $name]]
    set count [expr {int(floor($late / $step))}]
    delay_stages $count [list $input] {*}[pin_location $input]
    utl::info FLW 875 [format "cts.tcl: %s, %d shared stages for %.1f ps" $name $count $late]
  }

  set added {}
  for {set round 1} {$round <= 4} {incr round} {
    set groups [clock_groups]
    if {[dict size $added]} {
      set gained [lmap {key count} $added { expr {[mean [dict get $groups $key arrivals]] - [dict get $before $key]} }]
      set step [expr {min(40.0, max(15.0, [tcl::mathop::+ {*}$gained] / [tcl::mathop::+ {*}[dict values $added]]))}]
    }
    set added {}
    set before {}
    set worst 0.0
    dict for {key group} $groups {
      set late [expr {$target - [mean [dict get $group arrivals]]}]
      set worst [expr {max($worst, abs($late))}]
      set count [expr {int(floor($late / $step + 0.3))}]
      if {$count < 1} continue
      set points [dict get $group points]
      set x [mean [lmap pin $points { lindex [pin_location $pin] 0 }]]
      set y [mean [lmap pin $points { lindex [pin_location $pin] 1 }]]
      delay_stages $count $points $x $y
      dict set added $key $count
      dict set before $key [mean [dict get $group arrivals]]
    }
    utl::info FLW 874 [format "cts.tcl: round %d, target %.1f ps, worst group %.1f ps off, step %.1f ps, %d stages in %d groups" \
      $round $target $worst $step [tcl::mathop::+ 0 {*}[dict values $added]] [dict size $added]]
    if {![dict size $added]} break
  }
}

# Leaves
# On top-route-6, 43 registers broke the clock slew limit at TT (60 ps), all
# on leaf nets that are long for their load. Two causes were read there:
# - The legalizer keeps every cell that is not in a region's group out of
#   the region, and the tree builder's buffers join no group: merge buffer
#   4's entry 0 had its leaf buffer 18 um below its 23 registers, and read
#   109 ps at TT.
# - The tree builder's clustering leaves some leaves wide: line A's entry
#   0 spread 17 registers over 50 um (110 ps), and its H-tree takes the
#   ring's few registers without clustering (a ring head leaf 100 um along
#   a channel, 126.6 ps; ring reset copies across a column, 75 ps). A sink
#   cluster diameter of 20 um, tried on the same placement, still left
#   leaves of 68 um.
# Every leaf net whose registers' clock pins spanned a half-perimeter under
# 40 um kept them under 54 ps (517 nets). So after the tree, each leaf whose
# clock pins span more than that is cut across its longer side into two
# halves, the second driven by a copy of the leaf's buffer from the same
# input net, until no leaf is wider; then every leaf buffer, with the tree
# builder's dummy loads on its net, stands at its registers' centre and
# joins their region's group. The balance below measures the result.
set ::leaf_span 40.0

# The clock pins of registers on a net; a net that reaches a partition is
# left alone. Clock gates are no leaves: splitting the nets to the gates of
# one branch (tried on top-route-6's placement) put each copy at its gates'
# centre, far from its source, and at global route the copy's input wire
# made the line inputs' gated registers 75 ps late (the placement estimate,
# with its M5 clock wire, had seen them at the mean).
proc leaf_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return {} }
    if {[$master getName] in $::env(CTS_BUF_LIST) || [is_clock_gate_master $master]
        || [[$iterm getMTerm] getName] ne "CLK"} continue
    lappend pins $iterm
  }
  return $pins
}
proc is_clock_gate_master {master} {
  return [string match ICG* [$master getName]]
}
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc span_of {iterms} {
  set xs [lmap t $iterms { lindex [iterm_xy $t] 0 }]
  set ys [lmap t $iterms { lindex [iterm_xy $t] 1 }]
  return [list [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
}
proc join_group {inst group} {
  if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
# A leaf buffer at its registers' centre, in their group; the net's other
# loads that are no clock pins (the tree builder's dummy loads) beside it
proc settle_leaf {driver pins} {
  set x [expr {round([mean [lmap t $pins { lindex [iterm_xy $t] 0 }]])}]
  set y [expr {round([mean [lmap t $pins { lindex [iterm_xy $t] 1 }]])}]
  set group [[[lindex $pins 0] getInst] getGroup]
  set buffer [$driver getInst]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  join_group $buffer $group
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isOutputSignal] || $iterm in $pins} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::env(CTS_BUF_LIST)} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    join_group $inst $group
  }
}
proc settle_leaves {} {
  set block [ord::get_db_block]
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend queue $net
  }
  set splits 0
  set settled 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUF_LIST)} continue
    set pins [leaf_clock_pins $net]
    if {![llength $pins]} continue
    lassign [span_of $pins] dx dy
    if {[llength $pins] < 2 || $dx + $dy <= $::leaf_span} {
      settle_leaf $driver $pins
      incr settled
      continue
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set pins [lsort -command [list apply {{axis a b} {
      expr {[lindex [iterm_xy $a] $axis] - [lindex [iterm_xy $b] $axis]}
    }} $axis] $pins]
    set moved [lrange $pins [expr {[llength $pins] / 2}] end]
    set source [$driver getInst]
    set input ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    set name clkbuf_split_[incr splits]
    # Named like the tree builder's buffers: clock_gate_above and
    # branch_above stop at the project's own clock_* cells
    set copy [odb::dbInst_create $block [$source getMaster] $name]
    $copy setSourceType NETLIST
    set out [odb::dbNet_create $block clknet_split_$splits]
    $out setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $input }
      if {[$iterm isOutputSignal]} { $iterm connect $out }
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $out
    }
    $copy setLocation {*}[$source getLocation]
    $copy setPlacementStatus PLACED
    lappend queue $net $out
  }
  utl::info FLW 876 "cts.tcl: $splits leaf buffers added, $settled leaf buffers at their registers' centre, none over $::leaf_span um"
}

if {[info exists ::core_clock_trunk]} {
  settle_leaves
  balance_core_clock
  if {[info exists ::env(CTS_REPAIR_TCL)]} {
    source $::env(CTS_REPAIR_TCL)
  }
  return
}

# Floorplan
# The partitions stand in two rows with the spine between them. The trunk
# runs along the spine in the widest band that no register region covers,
# and its taps stand over the partitions' column centres.
set block [ord::get_db_block]
set partitions [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set die_middle_y [microns [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]]
set spine_bottom 0.0
set spine_top [microns [[$block getDieArea] yMax]]
set row_bottom $spine_top
set columns {}
set left [microns [[$block getDieArea] xMax]]
set right 0.0
foreach inst $partitions {
  set box [$inst getBBox]
  if {[microns [$box yMax]] < $die_middle_y} {
    set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
    set row_bottom [expr {min($row_bottom, [microns [$box yMin]])}]
  } else {
    set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
  }
  lappend columns [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set left [expr {min($left, [microns [$box xMin]])}]
  set right [expr {max($right, [microns [$box xMax]])}]
}
set columns [lsort -real -unique $columns]
set spine_x [expr {($left + $right) / 2}]

set bands [list [list $spine_bottom $spine_top]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set low [microns [$box yMin]]
    set high [microns [$box yMax]]
    set bands [concat {*}[lmap band $bands {
      lassign $band bottom top
      if {$high <= $bottom || $low >= $top} {
        list $band
      } else {
        list [list $bottom [expr {min($top, $low)}]] [list [expr {max($bottom, $high)}] $top]
      }
    }]]
  }
}
set trunk_y $spine_bottom
set widest 0.0
foreach band $bands {
  lassign $band bottom top
  if {$top - $bottom > $widest} {
    set widest [expr {$top - $bottom}]
    set trunk_y [expr {($bottom + $top) / 2}]
  }
}

# The clock pin and the channel between columns that lies nearest to it
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set edges {}
foreach inst $partitions {
  lappend edges [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
}
set channel_x $pin_x
set nearest inf
foreach column_edge [lsort -real -unique [lmap edge $edges { lindex $edge 1 }]] {
  set next [lindex [lsort -real [lmap edge $edges { if {[lindex $edge 0] <= $column_edge} continue; lindex $edge 0 }]] 0]
  if {$next eq ""} continue
  set middle [expr {($column_edge + $next) / 2}]
  if {abs($middle - $pin_x) < $nearest} {
    set nearest [expr {abs($middle - $pin_x)}]
    set channel_x $middle
  }
}
set core_bottom [microns [[$block getCoreArea] yMin]]
set foot_y [expr {($core_bottom + $row_bottom) / 2}]
utl::info FLW 872 [format "cts.tcl: spine %.1f to %.1f, trunk at y %.1f from x %.1f, channel at x %.1f, columns %s" \
  $spine_bottom $spine_top $trunk_y $spine_x $channel_x $columns]

# core_clk trunk
# The pin's buffer stands at the foot of the channel, which has no rows, so
# the run up to the spine is one wire. The synchronizers of the core reset
# sit by their pins below the partitions and hang on the foot.
set core_clock_net [get_nets [[[$block findBTerm core_clk] getNet] getName]]
set sinks [net_loads $core_clock_net]
set foot_sinks [lmap pin $sinks {
  if {[lindex [pin_location $pin] 1] >= $row_bottom} continue
  set pin
}]
set spine_sinks [lmap pin $sinks {
  if {$pin in $foot_sinks} continue
  set pin
}]
set foot_net [clock_buffer clock_trunk_foot $::trunk_cell $core_clock_net $sinks $channel_x $foot_y]
set net [clock_buffer clock_trunk_spine $::trunk_cell $foot_net $spine_sinks $channel_x [expr {$spine_bottom + 1}]]
set centre_net [clock_buffer clock_trunk_centre $::trunk_cell $net $spine_sinks $spine_x $trunk_y]

# The trunk splits east and west of the centre, and each half splits again
# to two taps over the columns. The middle column has one tap from each
# half: registers by their side of the centre, partitions by their row.
set taps {}
set first [lindex $columns 0]
set last [lindex $columns end]
foreach pin $spine_sinks {
  lassign [pin_location $pin] x y
  set column [lindex $columns 0]
  foreach centre $columns {
    if {abs($x - $centre) < abs($x - $column)} {
      set column $centre
    }
  }
  if {$column == $first} {
    set tap west
  } elseif {$column == $last} {
    set tap east
  } elseif {[is_partition_pin $pin]} {
    set tap [expr {$y < $trunk_y ? "middle_west" : "middle_east"}]
  } else {
    set tap [expr {$x < $spine_x ? "middle_west" : "middle_east"}]
  }
  dict lappend taps $tap $pin
}
set tap_x [dict create west $first middle_west $spine_x middle_east $spine_x east $last]
set halves [dict create west {west middle_west} east {middle_east east}]

# Each partition's clock pin has a buffer of its own beside it, so that the
# pin sees a short wire and a sharp edge.
set register_nets {}
set partition_buffers 0
dict for {half members} $halves {
  set pins [concat {*}[lmap tap $members { dict get $taps $tap }]]
  set half_x [expr {($spine_x + [dict get $tap_x [lindex $members [expr {$half eq "west" ? 0 : 1}]]]) / 2}]
  set half_net [clock_buffer clock_trunk_$half $::trunk_cell $centre_net $pins $half_x $trunk_y]
  foreach tap $members {
    set tap_net [clock_buffer clock_tap_$tap $::tap_cell $half_net [dict get $taps $tap] [dict get $tap_x $tap] $trunk_y]
    foreach pin [dict get $taps $tap] {
      if {![is_partition_pin $pin]} continue
      clock_buffer clock_partition_[incr partition_buffers] $::tap_cell $tap_net [list $pin] {*}[pin_location $pin]
    }
    set gates {}
    set registers {}
    foreach pin [dict get $taps $tap] {
      if {[is_partition_pin $pin]} continue
      if {[is_clock_gate [$pin instance]]} {
        lappend gates $pin
      } else {
        lappend registers $pin
      }
    }
    foreach {branch pins} [list gates $gates registers $registers] {
      if {![llength $pins]} continue
      lappend register_nets [clock_buffer clock_${branch}_$tap $::tap_cell $tap_net $pins [dict get $tap_x $tap] $trunk_y]
    }
  }
}
if {[llength $foot_sinks]} {
  lappend register_nets [clock_buffer clock_registers_foot $::delay_cell $foot_net $foot_sinks \
    {*}[pin_location [lindex $foot_sinks 0]]]
}

# ring_clk
# Its own small tree, built like core_clk's: a buffer at the foot of the
# same channel, one at the spine's edge, a buffer beside each partition's
# pin, and register branches at the foot and in the spine, which the stock
# step buffers. Its port budgets (4 ns) need no balance against core_clk.
set ring_port_net [get_nets [[[$block findBTerm ring_clk] getNet] getName]]
set ring_sinks [net_loads $ring_port_net]
set ring_foot_sinks [lmap pin $ring_sinks {
  if {[lindex [pin_location $pin] 1] >= $row_bottom} continue
  set pin
}]
set ring_spine_sinks [lmap pin $ring_sinks {
  if {$pin in $ring_foot_sinks} continue
  set pin
}]
set ring_foot_net [clock_buffer clock_ring_foot $::trunk_cell $ring_port_net $ring_sinks $channel_x $foot_y]
set ring_spine_net [clock_buffer clock_ring_spine $::trunk_cell $ring_foot_net $ring_spine_sinks $channel_x [expr {$spine_bottom + 1}]]
set ring_registers {}
foreach pin $ring_spine_sinks {
  if {[is_partition_pin $pin]} {
    clock_buffer clock_partition_[incr partition_buffers] $::delay_cell $ring_spine_net [list $pin] {*}[pin_location $pin]
  } else {
    lappend ring_registers $pin
  }
}
# The spine's registers form one branch for each column, as the ring
# reset's copies stand beside their partitions across the whole spine. One
# branch for them all left three copies, 120 um apart, on one leaf net,
# which the repair after the tree buffered as a long wire: 177.8 ps of clock
# slew at TT on top-route-5 (limit 60 ps).
set ring_branches [list foot [list $ring_foot_sinks $ring_foot_net]]
set ring_columns {}
foreach pin $ring_registers {
  set x [lindex [pin_location $pin] 0]
  set column [lindex $columns 0]
  foreach centre $columns {
    if {abs($x - $centre) < abs($x - $column)} {
      set column $centre
    }
  }
  dict lappend ring_columns $column $pin
}
set index 0
foreach column [lsort -real [dict keys $ring_columns]] {
  lappend ring_branches spine_[incr index] [list [dict get $ring_columns $column] $ring_spine_net]
}
set ring_nets {}
foreach {branch members} $ring_branches {
  lassign $members pins net
  if {![llength $pins]} continue
  set x [mean [lmap pin $pins { lindex [pin_location $pin] 0 }]]
  set y [mean [lmap pin $pins { lindex [pin_location $pin] 1 }]]
  lappend ring_nets [clock_buffer clock_ring_registers_$branch $::tap_cell $net $pins $x $y]
}

# Register trees
# The stock step buffers the register branches of both clocks and every
# clock gate's output, and only those, so the trunks stay as they are. It
# takes the nets' database names in one string.
set gated_nets {}
foreach net [concat $register_nets $ring_nets] {
  foreach pin [net_loads $net] {
    if {![is_clock_gate [$pin instance]]} continue
    foreach output [get_pins -of_objects [$pin instance]] {
      if {[sta::pin_direction $output] ne "output"} continue
      lappend gated_nets [get_nets -of_objects $output]
    }
  }
}
set tree_nets [lmap net [concat $register_nets $ring_nets $gated_nets] { [sta::sta_to_db_net $net] getName }]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets]]]
set ::core_clock_trunk 1
