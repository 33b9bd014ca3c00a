# Scan chains by placement, for the partition and the top (POST_GLOBAL_PLACE_TCL)
package require json
package require json::write

namespace eval scan_stitch {
  variable sources
  array set sources {}
}

# Driver of a net
proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Loads of a net
proc scan_stitch::loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# Port behind buffers and clock gates
# Each net's answer is kept, because thousands of flops share a gated clock.
proc scan_stitch::source_port {net} {
  variable sources
  set path {}
  set port ""
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set id [$net getId]
    if {[info exists sources($id)]} {
      set port $sources($id)
      break
    }
    lappend path $id
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set output [driver $net]
    if {$output eq ""} {
      break
    }
    set master [[[$output getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[[$output getInst] findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[[$output getInst] findITerm CLK] getNet]
    } else {
      break
    }
  }
  foreach id $path {
    set sources($id) $port
  }
  return $port
}

# Pin centre
proc scan_stitch::centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Unused tie cell
proc scan_stitch::remove_tie {net} {
  if {$net eq "NULL" || [llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set output [driver $net]
  if {$output eq "" || ![regexp {^TIE} [[[$output getInst] getMaster] getName]]} {
    return 0
  }
  odb::dbInst_destroy [$output getInst]
  odb::dbNet_destroy $net
  return 1
}

# Port buffer
proc scan_stitch::add_buffer {block master name input output location} {
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 841 "scan_stitch: instance $name exists already."
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set core [$block getCoreArea]
  lassign $location x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Regions of equal weight
# Nodes are {x y weight id}. Each cut crosses the longer side.
proc scan_stitch::split {nodes count} {
  if {$count == 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]

  set total 0
  foreach node $sorted {
    incr total [lindex $node 2]
  }
  set low_count [expr {$count / 2}]
  set target [expr {double($total) * $low_count / $count}]
  set sum 0
  set cut 0
  foreach node $sorted {
    set next [expr {$sum + [lindex $node 2]}]
    if {$next > $target && $target - $sum < $next - $target} {
      break
    }
    set sum $next
    incr cut
  }
  set cut [expr {min(max($cut, $low_count), [llength $sorted] - ($count - $low_count))}]
  return [concat [split [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
                 [split [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Serpentine from the chain's scan_in port
# The strips run towards the port, and their number is even where there is
# more than one, so that the chain also ends on the side of its ports.
proc scan_stitch::serpentine {nodes start} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set bounds [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                   [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lassign $bounds x0 y0 x1 y1
  lassign $start start_x start_y
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  if {abs($start_y - $centre_y) >= abs($start_x - $centre_x)} {
    set along 1
  } else {
    set along 0
  }
  set across [expr {1 - $along}]
  set low [lindex $bounds $across]
  set span [expr {max(1, [lindex $bounds [expr {$across + 2}]] - $low)}]
  set area [expr {max(1.0, double($x1 - $x0) * ($y1 - $y0))}]
  set pitch [expr {sqrt(3.0 * $area / [llength $nodes])}]
  set strips [expr {max(1, round($span / $pitch))}]
  if {$strips > 1 && $strips % 2} {
    incr strips
  }

  # Strips from the port's side
  set reverse_strips [expr {[lindex $start $across] > $low + $span / 2.0}]
  set start_high [expr {[lindex $start $along] > ([lindex $bounds $along] + [lindex $bounds [expr {$along + 2}]]) / 2.0}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members($strip) {}
  }
  foreach node $nodes {
    set strip [expr {min($strips - 1, int(([lindex $node $across] - $low) * $strips / $span))}]
    if {$reverse_strips} {
      set strip [expr {$strips - 1 - $strip}]
    }
    lappend members($strip) $node
  }
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {($strip % 2 == 0) == $start_high} {
      lappend ordered {*}[lsort -integer -decreasing -index $along $members($strip)]
    } else {
      lappend ordered {*}[lsort -integer -increasing -index $along $members($strip)]
    }
  }
  return $ordered
}

# Chains and their report
# The plan gives the chains of each clock port, {core_clk 4 ring_clk 1}, and
# they take scan_in[N] and scan_out[N] in that order. Registers left plain
# on purpose are named by -non_scan patterns. A hardened block
# (-macros {MASTER REPORT}) joins with each chain of its own report as one
# segment, from its scan_in pin to its scan_out pin.
proc scan_stitch {args} {
  set options [dict merge {-macros {} -first_stages {} -non_scan {} -scan_in scan_in -scan_out scan_out -scan_enable scan_en} $args]
  foreach key {-plan -report -buffer} {
    if {![dict exists $options $key]} {
      utl::error FLW 842 "scan_stitch: $key is required."
    }
  }
  set plan [dict get $options -plan]
  set first_stages [dict get $options -first_stages]
  set scan_in [dict get $options -scan_in]
  set scan_out [dict get $options -scan_out]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster [dict get $options -buffer]]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 843 "scan_stitch: no buffer [dict get $options -buffer]."
  }
  array unset scan_stitch::sources
  set units [$block getDefUnits]

  # Scan flops and their clocks
  set flops {}
  set problems {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      set name [$inst getName]
      set clock [scan_stitch::source_port [[$inst findITerm CLK] getNet]]
      set enable [scan_stitch::source_port [[$inst findITerm SE] getNet]]
      if {$clock eq ""} {
        lappend problems "$name: clock not traced to a port"
      }
      if {$enable ne [dict get $options -scan_enable]} {
        lappend problems "$name: SE not on [dict get $options -scan_enable]"
      }
      if {[$master findMTerm QN] ne "NULL"} {
        set inversion($name) 1
        set output_pin($name) QN
      } else {
        set inversion($name) 0
        set output_pin($name) Q
      }
      set clock_of($name) $clock
      set instance($name) $inst
      lappend flops $name
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      set listed 0
      foreach pattern [dict get $options -non_scan] {
        if {[string match $pattern [$inst getName]]} { set listed 1 }
      }
      if {!$listed} {
        lappend problems "[$inst getName]: $master_name is not a scan flop"
      }
    }
  }
  if {[llength $problems]} {
    utl::error FLW 844 "scan_stitch: [llength $problems] flops can't be chained: [lrange $problems 0 9]"
  }

  # Synchronizers
  # A first stage is chained right before its own second stage, whose D it
  # already drives, so that it feeds no other flop and never ends a chain.
  set second_of [dict create]
  foreach pattern $first_stages {
    set matched 0
    foreach name $flops {
      if {![string match $pattern $name]} continue
      incr matched
      set reached {}
      set frontier [list [[$instance($name) findITerm $output_pin($name)] getNet]]
      while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL"} continue
        foreach load [scan_stitch::loads $net] {
          set load_inst [$load getInst]
          set load_master [[$load_inst getMaster] getName]
          if {[regexp {^(BUF|HB|INV)} $load_master]} {
            lappend frontier [[$load_inst findITerm Y] getNet]
          } elseif {[[$load getMTerm] getName] eq "D" && [info exists instance([$load_inst getName])]} {
            lappend reached [$load_inst getName]
          } elseif {[[$load getMTerm] getName] ne "SI"} {
            lappend reached "[$load_inst getName]/[[$load getMTerm] getName]"
          }
        }
      }
      set reached [lsort -unique $reached]
      if {[llength $reached] != 1 || ![info exists instance([lindex $reached 0])]} {
        utl::error FLW 845 "scan_stitch: first stage $name feeds $reached, not one flop."
      }
      set reached [lindex $reached 0]
      if {$clock_of($reached) ne $clock_of($name)} {
        utl::error FLW 846 "scan_stitch: first stage $name and $reached have different clocks."
      }
      dict set second_of $name $reached
    }
    if {$matched == 0} {
      utl::error FLW 847 "scan_stitch: first-stage pattern $pattern matches no flop."
    }
  }
  set seconds [dict values $second_of]

  # Flops, synchronizer pairs and block segments
  # The flops behind one clock gate stay together, in an order of their own,
  # as one node at their centre. Their clock arrives at the same time, while
  # a link between a gated branch and a free one sees the branches' skew,
  # which the hold repair otherwise pays for with delay cells on each link.
  set index 0
  set gated {}
  foreach name $flops {
    if {$name in $seconds} continue
    set location [scan_stitch::centre [$instance($name) findITerm CLK]]
    if {[dict exists $second_of $name]} {
      set members [list $name [dict get $second_of $name]]
    } else {
      set members [list $name]
      set clock_net [[$instance($name) findITerm CLK] getNet]
      set gate [scan_stitch::driver $clock_net]
      if {$gate ne "" && [regexp {^ICG} [[[$gate getInst] getMaster] getName]]} {
        dict lappend gated [$clock_net getName] [list {*}$location 1 $name]
        continue
      }
    }
    set node_members($index) [lmap member $members {list flop $member}]
    lappend flop_nodes($clock_of($name)) [list {*}$location [llength $members] $index]
    incr index
  }
  dict for {clock_net group} $gated {
    set xs [lmap node $group {lindex $node 0}]
    set ys [lmap node $group {lindex $node 1}]
    set centre [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                     [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    set ordered [scan_stitch::serpentine $group [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]]]
    set node_members($index) [lmap node $ordered {list flop [lindex $node 3]}]
    lappend flop_nodes($clock_of([lindex $group 0 3])) [list {*}$centre [llength $group] $index]
    incr index
  }
  foreach {macro_master report} [dict get $options -macros] {
    if {![file readable $report]} {
      utl::error FLW 848 "scan_stitch: no chain report $report for $macro_master."
    }
    set file [open $report]
    set chains [dict get [json::json2dict [read $file]] chains]
    close $file
    set copies 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $macro_master} continue
      incr copies
      foreach chain $chains {
        set pins {}
        foreach key {scan_in scan_out clock} {
          set pin [$inst findITerm [dict get $chain $key]]
          if {$pin eq "NULL"} {
            utl::error FLW 849 "scan_stitch: [$inst getName] has no pin [dict get $chain $key]."
          }
          lappend pins $pin
        }
        set clock [scan_stitch::source_port [[lindex $pins 2] getNet]]
        if {$clock eq ""} {
          utl::error FLW 850 "scan_stitch: clock of [$inst getName] [dict get $chain scan_in] not traced to a port."
        }
        set node_members($index) [list [list segment [$inst getName] $macro_master \
          [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain clock] \
          [dict get $chain length] [dict get $chain inversions]]]
        lappend segment_nodes($clock) [list {*}[scan_stitch::centre [lindex $pins 0]] [dict get $chain length] $index]
        incr index
      }
    }
    if {$copies == 0} {
      utl::error FLW 851 "scan_stitch: no instance of $macro_master."
    }
  }

  set planned [dict keys $plan]
  foreach clock [lsort -unique [concat [array names flop_nodes] [array names segment_nodes]]] {
    if {$clock ni $planned} {
      utl::error FLW 852 "scan_stitch: flops on $clock, which has no chain in the plan."
    }
  }

  # Regions, then block segments
  # The segments are shared out evenly, each to the nearest region with room.
  set chain 0
  set chain_plan {}
  dict for {clock count} $plan {
    if {![info exists flop_nodes($clock)] || [llength $flop_nodes($clock)] < $count} {
      utl::error FLW 853 "scan_stitch: too few flops on $clock for $count chains."
    }
    set regions [scan_stitch::split $flop_nodes($clock) $count]
    if {[info exists segment_nodes($clock)]} {
      set room [expr {int(ceil(double([llength $segment_nodes($clock)]) / $count))}]
      set centres {}
      foreach region $regions {
        set x 0.0
        set y 0.0
        foreach node $region {
          set x [expr {$x + [lindex $node 0]}]
          set y [expr {$y + [lindex $node 1]}]
        }
        lappend centres [list [expr {$x / [llength $region]}] [expr {$y / [llength $region]}]]
      }
      set pairs {}
      foreach segment $segment_nodes($clock) {
        for {set region 0} {$region < $count} {incr region} {
          lassign [lindex $centres $region] x y
          lappend pairs [list [expr {abs([lindex $segment 0] - $x) + abs([lindex $segment 1] - $y)}] $region $segment]
        }
      }
      array unset taken
      array unset used
      foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance region segment
        set id [lindex $segment 3]
        if {[info exists taken($id)] || [incr used($region)] > $room} continue
        set taken($id) 1
        lset regions $region [concat [lindex $regions $region] [list $segment]]
      }
    }
    foreach region $regions {
      dict set chain_plan $chain [list $clock $region]
      incr chain
    }
  }

  # Chain orders
  set chain_count $chain
  foreach chain [dict keys $chain_plan] {
    foreach side [list $scan_in $scan_out] {
      set port [$block findBTerm "$side\[$chain\]"]
      if {$port eq "NULL"} {
        utl::error FLW 854 "scan_stitch: no port $side\[$chain\]."
      }
    }
    lassign [dict get $chain_plan $chain] clock region
    set start [scan_stitch::centre [$block findBTerm "$scan_in\[$chain\]"]]
    set elements {}
    foreach node [scan_stitch::serpentine $region $start] {
      lappend elements {*}$node_members([lindex $node 3])
    }
    if {[llength $elements] == 0} {
      utl::error FLW 855 "scan_stitch: chain $chain is empty."
    }
    set last [lindex $elements end]
    if {[lindex $last 0] eq "flop" && [dict exists $second_of [lindex $last 1]]} {
      utl::error FLW 856 "scan_stitch: chain $chain ends on the first stage [lindex $last 1]."
    }
    set order($chain) $elements
  }

  # Stitch
  foreach name $flops {
    [$instance($name) findITerm SI] disconnect
  }
  set removed_ties 0
  set added_buffers 0
  foreach chain [lsort -integer [array names order]] {
    set clock [lindex [dict get $chain_plan $chain] 0]

    # scan_in port
    set port [$block findBTerm "$scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "$scan_in\[$chain\]"]
      $port connect $port_net
    }
    if {[llength [$port_net getITerms]] > 0} {
      utl::error FLW 857 "scan_stitch: $scan_in\[$chain\] already has loads."
    }
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    scan_stitch::add_buffer $block $buffer_master "scan_in_${chain}_buffer" $port_net $net [scan_stitch::centre $port]
    incr added_buffers

    set length 0
    set inversions 0
    set wire 0
    set position [scan_stitch::centre $port]
    set records {}
    foreach element $order($chain) {
      if {[lindex $element 0] eq "flop"} {
        set name [lindex $element 1]
        set inst $instance($name)
        [$inst findITerm SI] connect $net
        set input [scan_stitch::centre [$inst findITerm SI]]
        set output [$inst findITerm $output_pin($name)]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${chain}_link_[llength $records]"]
          $output connect $net
        }
        set count 1
        set flips $inversion($name)
        lappend records [list flop $name [$instance($name) getMaster] $count $flips $input]
      } else {
        lassign $element kind name macro_master pin_in pin_out macro_clock count flips
        set inst [$block findInst $name]
        set input_pin [$inst findITerm $pin_in]
        set old [$input_pin getNet]
        $input_pin disconnect
        incr removed_ties [scan_stitch::remove_tie $old]
        $input_pin connect $net
        set input [scan_stitch::centre $input_pin]
        set output [$inst findITerm $pin_out]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${chain}_segment_[llength $records]"]
          $output connect $net
        } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          utl::error FLW 858 "scan_stitch: $name/$pin_out already has loads."
        }
        lappend records [list segment $name $macro_master $count $flips $input $pin_in $pin_out $macro_clock]
      }
      incr length $count
      incr inversions $flips
      set wire [expr {$wire + abs([lindex $input 0] - [lindex $position 0]) + abs([lindex $input 1] - [lindex $position 1])}]
      set position [scan_stitch::centre $output]
    }

    # scan_out port, through its buffer where it has one
    set port [$block findBTerm "$scan_out\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "$scan_out\[$chain\]"]
      $port connect $port_net
    }
    set output [scan_stitch::driver $port_net]
    set output_master ""
    if {$output ne ""} {
      set output_master [[[$output getInst] getMaster] getName]
    }
    if {[llength [scan_stitch::loads $port_net]] > 0} {
      utl::error FLW 859 "scan_stitch: $scan_out\[$chain\] is read inside the block."
    }
    if {[regexp {^BUF} $output_master]} {
      set buffer_input [[$output getInst] findITerm A]
      set old [$buffer_input getNet]
      $buffer_input disconnect
      incr removed_ties [scan_stitch::remove_tie $old]
      $buffer_input connect $net
    } else {
      if {[regexp {^TIE} $output_master]} {
        odb::dbInst_destroy [$output getInst]
        incr removed_ties
      } elseif {$output ne ""} {
        utl::error FLW 860 "scan_stitch: $scan_out\[$chain\] is driven by $output_master."
      }
      scan_stitch::add_buffer $block $buffer_master "scan_out_${chain}_buffer" $net $port_net [scan_stitch::centre $port]
      incr added_buffers
    }
    set end [scan_stitch::centre $port]
    set wire [expr {$wire + abs([lindex $end 0] - [lindex $position 0]) + abs([lindex $end 1] - [lindex $position 1])}]

    set summary($chain) [list $clock $length $inversions [expr {double($wire) / $units}] $records]
    utl::info FLW 861 [format "scan_stitch: chain %d on %s, %d flops, %d inversions, %.0f um" \
      $chain $clock $length $inversions [expr {double($wire) / $units}]]
  }

  # Block scan inputs left tied
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists [dict get $options -macros] $master]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match "$scan_in\\\[*" $pin]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [scan_stitch::driver $net] ne "" &&
          [regexp {^TIE} [[[[scan_stitch::driver $net] getInst] getMaster] getName]]} {
        utl::error FLW 862 "scan_stitch: [$inst getName]/$pin is tied and in no chain."
      }
    }
  }
  utl::info FLW 863 "scan_stitch: $chain_count chains, $added_buffers port buffers added, $removed_ties tie cells removed."

  # Report
  set report [dict get $options -report]
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file "\{"
  puts $file "  \"design\": [json::write string [$block getName]],"
  puts $file "  \"chains\": \["
  set chain_texts {}
  foreach chain [lsort -integer [array names summary]] {
    lassign $summary($chain) clock length inversions wire records
    set lines {}
    foreach record $records {
      lassign $record kind name master count flips location pin_in pin_out macro_clock
      set fields [list "\"kind\": \"$kind\"" "\"name\": [json::write string $name]"]
      if {$kind eq "flop"} {
        lappend fields "\"master\": [json::write string [$master getName]]"
      } else {
        lappend fields "\"macro\": [json::write string $master]" \
          "\"scan_in\": [json::write string $pin_in]" "\"scan_out\": [json::write string $pin_out]" \
          "\"clock\": [json::write string $macro_clock]"
      }
      lappend fields "\"length\": $count" "\"inversions\": $flips" \
        [format "\"x\": %.3f, \"y\": %.3f" [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]]
      lappend lines "        \{[join $fields {, }]\}"
    }
    lappend chain_texts [join [list "    \{" \
      "      \"index\": $chain," \
      "      \"clock\": [json::write string $clock]," \
      "      \"scan_in\": [json::write string "$scan_in\[$chain\]"]," \
      "      \"scan_out\": [json::write string "$scan_out\[$chain\]"]," \
      "      \"length\": $length," \
      "      \"inversions\": $inversions," \
      [format "      \"wire_um\": %.1f," $wire] \
      "      \"elements\": \[" \
      [join $lines ",\n"] \
      "      \]" \
      "    \}"] "\n"]
  }
  puts $file [join $chain_texts ",\n"]
  puts $file "  \]"
  puts $file "\}"
  close $file
  utl::info FLW 864 "scan_stitch: chain report $report"
}
