# Floorplan and scan targets of abarb_part, on a placed or routed database
#   openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_ODB and
#   CHECK_CONFIG (the flow's config.mk) in the environment
set odb_file $::env(CHECK_ODB)
set config_file $::env(CHECK_CONFIG)

# Targets
# Placement adds buffers and resized cells to the netlist that sized the
# core, and the routed database adds the clock tree and the hold buffers, so
# the utilization may exceed the 54% of the floorplan by up to 6 points. The
# hold buffers take about 1.4 of them (4,000 of about 0.06 um2 on a core of
# about 17,700 um2, as budgeted in the specification).
set utilization_target 54.0
set utilization_below 1.0
set utilization_above 6.0
set aspect_target 1.8
set aspect_tolerance 0.02
set keep_out 2.0
set pin_layers {M3 M5}
set top_layer M5
set tap_distance 30.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "PASS $message"
}

# Flow settings
set settings {}
set config [open $config_file]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {MAX_ROUTING_LAYER PART_UTILIZATION PART_ASPECT} {
  if {![dict exists $settings $name]} {
    fail "settings: $name is not set in $config_file"
  }
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {[dict exists $settings $name]} {
    set layer [dict get $settings $name]
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
      fail "settings: $name is $layer, above $top_layer"
    } else {
      pass "settings: $name is $layer"
    }
  }
}
if {[dict exists $settings PART_UTILIZATION] && [dict get $settings PART_UTILIZATION] != $utilization_target} {
  fail "settings: PART_UTILIZATION is [dict get $settings PART_UTILIZATION], not $utilization_target"
}
if {[dict exists $settings PART_ASPECT] && [dict get $settings PART_ASPECT] != $aspect_target} {
  fail "settings: PART_ASPECT is [dict get $settings PART_ASPECT], not $aspect_target"
}
set non_scan {}
if {[dict exists $settings PART_NON_SCAN]} {
  set non_scan [dict get $settings PART_NON_SCAN]
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
if {abs($aspect / $aspect_target - 1.0) > $aspect_tolerance} {
  fail [format "outline: %.3f x %.3f um, height over width %.3f, not %.2f within %.0f%%" $die_width $die_height $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
} else {
  pass [format "outline: %.3f x %.3f um, height over width %.3f" $die_width $die_height $aspect]
}

# Instances
set macros {}
set cells {}
set taps {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } elseif {[$master isFiller]} {
    continue
  } else {
    lappend cells $inst
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization < $utilization_target - $utilization_below || $utilization > $utilization_target + $utilization_above} {
  fail [format "utilization: %.1f%%, outside %.0f%% -%.0f/+%.0f" $utilization $utilization_target $utilization_below $utilization_above]
} else {
  pass [format "utilization: %.1f%% (%d cells, %d taps, %d macros)" $utilization [llength $cells] [llength $taps] [llength $macros]]
}

# Macros: legal, fixed, oriented, with their keep-outs clear
set boxes {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}

set pool {}
set banks {}
foreach macro $macros {
  switch [[$macro getMaster] getName] {
    fakeram_256x128 { lappend pool $macro }
    fakeregfile_64x64 { lappend banks $macro }
    default { fail "macro [$macro getName] of unknown kind [[$macro getMaster] getName]" }
  }
}

# The pool macros stand at the north edge in two pairs. Their pins are on
# the west edge in R0 and on the east edge in MY, so each MY macro must face
# an R0 macro to its east across an open channel.
if {[llength $pool] != 4} {
  fail "pool: [llength $pool] fakeram_256x128, not 4"
}
set row_height 0.27
set facing 0
foreach macro $pool {
  set box [$macro getBBox]
  if {[um [expr {[$core yMax] - [$box yMax]}]] > $row_height} {
    fail "pool: [$macro getName] is not at the north edge"
  }
  if {[$macro getOrient] ni {R0 MY}} {
    fail "pool: [$macro getName] is [$macro getOrient], not R0 or MY"
  }
  if {[$macro getOrient] ne "MY"} continue
  foreach partner $pool {
    set partner_box [$partner getBBox]
    if {[$partner getOrient] eq "R0" && [$partner_box xMin] > [$box xMax] + 8.0 * $dbu && [$partner_box xMin] < [$box xMax] + 40.0 * $dbu} {
      incr facing
    }
  }
}
if {$facing != 2} {
  fail "pool: $facing pairs face a shared pin channel, not 2"
} else {
  pass "pool: 4 macros at the north edge, 2 pairs facing their channels"
}

# The sequence table banks sit in the middle third of the core's width,
# below the pool.
if {[llength $banks] != 2} {
  fail "banks: [llength $banks] fakeregfile_64x64, not 2"
}
foreach macro $banks {
  set box [$macro getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$center_x < [$core xMin] + [$core dx] / 3.0 || $center_x > [$core xMax] - [$core dx] / 3.0} {
    fail "banks: [$macro getName] is not in the middle of the core"
  }
  foreach other $pool {
    if {[$box yMax] > [[$other getBBox] yMin]} {
      fail "banks: [$macro getName] reaches into the pool"
    }
  }
}
if {[llength $banks] == 2} {
  pass "banks: 2 macros in the middle"
}

# Keep-outs and taps, first on the rows
# No row may reach into a macro's keep-out, and every point of a row must
# lie within the kit's distance of a tap in that row. A database from global
# placement is judged on its rows alone, since its cells are not on rows
# yet; a legalized one is judged cell by cell as well.
set halo [expr {round($keep_out * $dbu) - 1}]
proc near_macro {box macros halo} {
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] && [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
      return [$macro getName]
    }
  }
  return ""
}

set taps_by_row {}
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set rows_near 0
set rows_bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[near_macro $box $macros $halo] ne ""} { incr rows_near }
  set points [list [$box xMin]]
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [lsort -integer [dict get $taps_by_row [$box yMin]]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} { lappend points $x }
    }
  }
  lappend points [$box xMax]
  set gap 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set span [expr {[lindex $points $index] - [lindex $points [expr {$index - 1}]]}]
    if {$index == 1 || $index == [llength $points] - 1} {
      set gap [expr {max($gap, $span)}]
    } else {
      set gap [expr {max($gap, $span / 2)}]
    }
  }
  if {[llength $points] < 3 || [um $gap] > $tap_distance} { incr rows_bare }
}
if {$rows_near} {
  fail "keep-out: $rows_near rows reach within $keep_out um of a macro"
} else {
  pass "keep-out: no row within $keep_out um of a macro"
}
if {$rows_bare} {
  fail "taps: $rows_bare rows have a point farther than $tap_distance um from a tap"
} else {
  pass "taps: every point of every row within $tap_distance um of a tap"
}

# Keep-outs and taps, cell by cell
set legal {}
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
foreach inst $cells {
  if {[dict exists $row_ys [[$inst getBBox] yMin]]} { lappend legal $inst }
}
if {[llength $legal] < [llength $cells]} {
  puts "note: [expr {[llength $cells] - [llength $legal]}] of [llength $cells] cells are not on a row yet, so cells are judged by the rows above"
} else {
  set intruders {}
  set far 0
  foreach inst $cells {
    set box [$inst getBBox]
    set macro [near_macro $box $macros $halo]
    if {$macro ne ""} { lappend intruders "[$inst getName] near $macro" }
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest ""
    if {[dict exists $taps_by_row [$box yMin]]} {
      foreach x [dict get $taps_by_row [$box yMin]] {
        set distance [expr {abs($x - $center)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
    }
    if {$nearest eq "" || [um $nearest] > $tap_distance} { incr far }
  }
  if {[llength $intruders]} {
    fail "keep-out: [llength $intruders] cells within $keep_out um of a macro, first [lindex $intruders 0]"
  } else {
    pass "keep-out: no cell within $keep_out um of a macro"
  }
  if {$far} {
    fail "taps: $far cells farther than $tap_distance um from a tap in their row"
  } else {
    pass "taps: every cell within $tap_distance um of a tap"
  }
}

# Pins: every signal pin placed on the south edge, on M3 or M5
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {![llength $shapes]} {
    fail "pins: [$bterm getName] is not placed"
    continue
  }
  foreach box $shapes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $pin_layers} {
      fail "pins: [$bterm getName] is on $layer"
    }
    if {[$box yMin] != [$die yMin]} {
      fail "pins: [$bterm getName] is not on the south edge"
    }
  }
}
pass "pins: $pins signal pins checked"

# Supply: every cell and macro on VDD and VSS, grid only on M1 to M5
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail "supply: no special net $net_name"
    continue
  }
  set wire_layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ni $wire_layers} { lappend wire_layers $layer }
    }
  }
  foreach layer $wire_layers {
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
      fail "supply: $net_name has wires on $layer"
    }
  }
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq ($net_name eq "VDD" ? "POWER" : "GROUND") && [$iterm getNet] ne $net} {
        incr loose
      }
    }
  }
  if {$loose} {
    fail "supply: $loose pins not on $net_name"
  } else {
    pass "supply: $net_name on every cell, wires on [lsort $wire_layers]"
  }

  # Grid and macro pins joined in metal. Cells are left to sign-off, since a
  # global placement has not put them on their rails yet.
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "supply: $net_name grid is not connected ($message)"
  } else {
    pass "supply: $net_name grid connected to every macro"
  }
}

# Scan: every register a scan flop with its enable driven, except those listed
set plain {}
set floating 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF} $master_name]} {
    incr scan_flops
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr floating }
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    set listed 0
    foreach pattern $non_scan {
      if {[string match $pattern [$inst getName]]} { set listed 1 }
    }
    if {!$listed} { lappend plain [$inst getName] }
  }
}
if {[llength $plain]} {
  fail "scan: [llength $plain] flops are not scan flops and not listed, first [lindex $plain 0]"
} elseif {$floating} {
  fail "scan: $floating scan pins float"
} else {
  pass "scan: $scan_flops scan flops, none left plain"
}

# Chains: each scan_in port leads through SI pins to its own
# scan_out port, every scan flop lies on exactly one chain, and no chain
# mixes the flops of two clock ports
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set term [$cell findITerm $input]
    if {$term eq "NULL"} { return "" }
    set net [$term getNet]
  }
  return ""
}
# The next element of a chain from a net: a flop's SI pin or an output
# port, searched through buffers, inverters and delay cells, since repair
# puts them on shared nets beside the functional loads
proc chain_link {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
      }
      foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI"} { return [list flop $inst] }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return {}
}
set expected_chains 0
if {[dict exists $settings SCAN_CHAINS]} {
  foreach {clock count} [dict get $settings SCAN_CHAINS] { incr expected_chains $count }
}
set on_chain 0
set chain_faults {}
set chains 0
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set clocks {}
  set end ""
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    lassign [chain_link $net] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind ne "flop"} break
    incr length
    dict set clocks [clock_port $object] 1
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "scan_in\[$index\] ends at '$end', not scan_out\[$index\]"
  } elseif {[dict size $clocks] != 1} {
    lappend chain_faults "chain $index mixes clocks [dict keys $clocks]"
  }
  incr on_chain $length
  incr chains
  incr index
}
if {$chains != $expected_chains} {
  fail "chains: $chains scan_in ports, SCAN_CHAINS plans $expected_chains"
} elseif {[llength $chain_faults]} {
  fail "chains: [lindex $chain_faults 0] ([llength $chain_faults] faults)"
} elseif {$on_chain != $scan_flops} {
  fail "chains: $on_chain of $scan_flops scan flops are on a chain"
} else {
  pass "chains: $chains chains through all $scan_flops scan flops, one clock each"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
