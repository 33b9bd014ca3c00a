# Post-route ECO with rerouting: slew and hold at both corners
#
# The flow's hold repair times the tree and the global routes on estimates,
# and its last report reads the slow corner only. On top-route-7 sign-off
# found hold misses at FF (-20.5 ps, ring head) and at SS and TT (-9.7 and
# -15.0 ps, a line B input) that the flow had read as met, and 20 pins over
# the slew limit whose nets the extraction reads heavier than the global
# route estimate. This round times the routed database on its extraction at
# the slow and the fast corner, sizes the drivers of nets over the slew
# limit, repairs hold with a margin, legalizes only what it made or resized,
# and routes again (see Detailed routing below). The footprint-keeping round
# (eco.tcl) follows on the new extraction.
read_db $::env(ECO_DATABASE)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
# As in eco.tcl: port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
# As in the tree stage's repair (post_cts.tcl), hold may use the kit's delay
# cells, which the platform's *xp* pattern bars
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

proc eco_figures {stage} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_figures {}
  foreach corner {slow fast} {
    # The worst over every path group (unsorted, the first group's came
    # first: top-route-8 logged -16.6 ps at FF where the repair began from
    # -20.5 ps)
    set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
    # A path's slack property is in the libraries' unit (ps)
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    lappend hold_figures "$corner $slack"
  }
  utl::info FLW 891 "eco_route: $stage, setup WNS [format %.1f $setup] ps, hold WNS [join $hold_figures {, }] ps,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
eco_figures before

# The hold margin covers the difference between this extraction and
# sign-off's (ECO_HOLD_MARGIN_PS, 10 ps unless set); setup keeps what it has.
set hold_margin 10
if {[info exists ::env(ECO_HOLD_MARGIN_PS)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN_PS)
}

# The fill and decap cells go, and come back with the same masters
set fill_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

# Slew: the resizer's repair_design judges its fixes on wire load models here
# (no estimate stands beside the extraction), and on the first trial of this
# round it left 67 of 121 slew violations. So each driver of a net over the
# working slew limit is sized against the extraction instead: of the cells
# of its family (same name before the drive strength, LVT or SLVT, not
# barred unless the cell itself is, as a scan flop or a delay cell is), the
# smallest whose net then has every pin under the working limit, or else the
# one with the lowest slew. A hardened block's output keeps its driver.
# Three rounds at most, as sizing changes the load of the nets before.
#
# The working limit is the libraries' limit less ECO_SLEW_SPARE (0.20 unless
# set). The routes change after this round, since every net is routed again
# from the global routes: on top-route-8, between the first and the final
# extraction, the wire capacitance of the nets that the round had not
# touched (18,766 nets over 5 fF) rose by up to 4.9% at the 90th
# percentile, 17.5% at the 99th and 35.6% at the 99.9th, and with a spare
# of 10% seven of them ended over the limit. A spare of 20% covers the 99th
# percentile of that change with the pins' own capacitance on top.
#
# Capacitance is not sized on its own: in these libraries a pin's slew
# limit binds before its capacitance limit (top-route-8's one capacitance
# miss, a delay cell at 27.5 fF against 23.0 fF, had its slew at 141% of
# the limit), and the figures below count both.
set slew_spare 0.20
if {[info exists ::env(ECO_SLEW_SPARE)]} {
  set slew_spare $::env(ECO_SLEW_SPARE)
}
# Sizing up moves cells, and a crowded neighbourhood slows the reroute: on
# top-route-9 the round sized 794 drivers, 352 of them to a larger cell,
# and the reroute stalled at two or three violations from its 36th pass to
# its 44th, where it was stopped (top-route-8, with 103 drivers sized,
# finished in 31). So a driver whose net is within the libraries' limit
# less ECO_UPSIZE_SPARE (0.10 unless set, top-route-8's spare) takes only
# its threshold twin, which keeps the footprint; a larger cell is for nets
# beyond that.
set ::upsize_spare 0.10
if {[info exists ::env(ECO_UPSIZE_SPARE)]} {
  set ::upsize_spare $::env(ECO_UPSIZE_SPARE)
}
# A driver that is already SLVT has no twin left, and the footprint ECO
# after the reroute can do nothing for it. On top-route-10 the reroute
# raised the slew of drivers that the round left alone by up to 17.4% at the
# 99th percentile, and its one pin over the limit was on the net of an
# OR4x1 SLVT (u_merge.chain[695]) that had read 86% of the limit before it;
# 67 SLVT drivers between the working limit and 90% got nothing. So such a
# driver takes a larger cell from ECO_SLVT_UPSIZE_SPARE (0.15 unless set,
# 1 - 1/1.174) under the libraries' limit.
set ::slvt_upsize_spare 0.15
if {[info exists ::env(ECO_SLVT_UPSIZE_SPARE)]} {
  set ::slvt_upsize_spare $::env(ECO_SLVT_UPSIZE_SPARE)
}
proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# The hardened blocks' pins carry no slew limit of their own; the working
# limit is set on the design, so they are left out of its checks here.
set ::block_masters [dict create]
proc block_pin {pin} {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![dict exists $::block_masters $ref]} {
    set master [[ord::get_db] findMaster $ref]
    dict set ::block_masters $ref [expr {$master ne "NULL" && [$master isBlock]}]
  }
  return [dict get $::block_masters $ref]
}
# {pin limit} of each library cell pin over the current slew limit
proc drv_violations {{all 0}} {
  set found {}
  sta::redirect_string_begin
  if {$all} {
    report_check_types -max_slew
  } else {
    report_check_types -max_slew -violators
  }
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit value slack]} {
      set object [get_pins -quiet $pin]
      if {![llength $object] || [block_pin $object]} continue
      lappend found [list $pin $limit]
    }
  }
  return $found
}
# The libraries' slew limit, as the worst library pin reports it
set library_limit [lindex [lindex [drv_violations 1] 0] 1]
if {$library_limit eq ""} {
  utl::error FLW 899 "eco_route: report_check_types gave no slew limit"
}
set working_limit [expr {$library_limit * (1.0 - $slew_spare)}]
set_max_transition $working_limit [current_design]
utl::info FLW 890 "eco_route: slew limit $library_limit, working limit [format %.1f $working_limit]"
# The worst ratio of slew to limit over a net's library cell pins
proc net_ratio {net slew_limit} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[block_pin $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew_limit > 0} {
      set worst [expr {max($worst, $slew / $slew_limit)}]
    }
  }
  return $worst
}
proc size_drivers {stage} {
  for {set round 1} {$round <= 3} {incr round} {
    set violations [drv_violations]
    if {![llength $violations]} break
    set drivers [dict create]
    foreach violation $violations {
      lassign $violation name limit
      set pin [get_pins -quiet $name]
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set key [get_full_name $cell]
        set slew_limit $limit
        if {[dict exists $drivers $key]} {
          set slew_limit [expr {min($slew_limit, [lindex [dict get $drivers $key] 1])}]
        }
        dict set drivers $key [list $driver $slew_limit]
      }
    }
    set sized 0
    dict for {key entry} $drivers {
      lassign $entry driver slew_limit
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
      if {$lib_cell eq "" || ![regexp {^(.+?)x(\d+f?|p\d+)_ASAP7_75t_(L|SL)$} $master -> family]} {
        utl::info FLW 895 "eco_route: [get_full_name $cell] ($master) has no family to size in"
        continue
      }
      set net [get_nets -of_objects $driver]
      set best $master
      set best_ratio [net_ratio $net $slew_limit]
      set chosen ""
      set spare [expr {[string match *_ASAP7_75t_SL $master] ? $::slvt_upsize_spare : $::upsize_spare}]
      set twins_only [expr {[net_ratio $net $::library_limit] <= 1.0 - $spare}]
      set own_area [get_property $lib_cell area]
      # By area, and LVT before SLVT at equal area
      set candidates [dict create]
      foreach candidate [get_lib_cells -quiet */${family}x*_ASAP7_75t_*] {
        set name [get_name $candidate]
        if {![regexp "^${family}x(\\d+f?|p\\d+)_ASAP7_75t_(L|SL)\$" $name]} continue
        # The barred list keeps cells out of synthesis and repair; a cell
        # that is itself barred (a scan flop, a delay cell) may take its
        # family's other sizes and twins
        if {[barred $name] && ![barred $master]} continue
        if {$twins_only && abs([get_property $candidate area] - $own_area) > 1e-6} continue
        # The first copy is the slow corner's, the library that the
        # database's masters map to (a fast corner's cell made swapMaster
        # crash)
        if {![dict exists $candidates $name]} {
          dict set candidates $name [list [get_property $candidate area] $name $candidate]
        }
      }
      foreach candidate [lsort -real -index 0 [lsort -index 1 [dict values $candidates]]] {
        lassign $candidate area name lib
        replace_cell $cell $lib
        set ratio [net_ratio $net $slew_limit]
        if {$ratio <= 1.0} {
          set chosen $name
          break
        }
        if {$ratio < $best_ratio} {
          set best $name
          set best_ratio $ratio
        }
      }
      if {$chosen eq ""} {
        set chosen $best
      }
      replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
      if {$chosen ne $master} {
        incr sized
        utl::info FLW 896 "eco_route: [get_full_name $cell] $master to $chosen, slew [format %.0f%% [expr {[net_ratio $net $slew_limit] * 100}]] of the working limit"
      }
    }
    utl::info FLW 897 "eco_route: $stage, sizing round $round, [llength $violations] pins over the working limit, $sized drivers sized"
    if {!$sized} break
  }
}
size_drivers "on the extraction"
eco_figures "after sizing"

# The nets that hold repair makes or splits have no extraction, and with
# the extraction alone the repair read them as wires of no length: on
# top-route-8 it placed a delay cell whose net then read 27.5 fF. So the
# repair times them on the placement estimate, and every other net keeps
# its extraction (read again after the estimate). The estimate's wire
# resistance and capacitance per micron are those of the layer figures
# times ECO_ESTIMATE_SCALE (1.48 unless set): on top-route-8, for the 332
# nets over 3 fF that its round made or changed, the final extraction read
# 1.48 times the placement estimate's wire capacitance at the median (1.17
# at the 10th percentile, 2.29 at the 90th).
set estimate_scale 1.48
if {[info exists ::env(ECO_ESTIMATE_SCALE)]} {
  set estimate_scale $::env(ECO_ESTIMATE_SCALE)
}
set rc_file [open $::env(LAYER_PARASITICS_FILE)]
set rc_text [read $rc_file]
close $rc_file
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_r wire_c]} {
  utl::error FLW 888 "eco_route: no signal wire figures in $::env(LAYER_PARASITICS_FILE)"
}
set_wire_rc -signal -resistance [expr {$wire_r * $estimate_scale}] -capacitance [expr {$wire_c * $estimate_scale}]
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)


repair_timing -hold -hold_margin $hold_margin -setup_margin 0
eco_figures "after repair (estimate for the nets it made or changed)"
# The nets that the repair made or split, on the estimate, under the same
# working limit
size_drivers "after hold repair"
# The design's limit goes back to none of its own: the libraries' limits
# bind again
set_max_transition 1e9 [current_design]
eco_figures "after repair and sizing"

# Only what the repair made or resized to a new footprint moves. A cell
# that took its threshold twin keeps its footprint, and stays where it is.
# On top-route-11, legalization moved 128 of the 313 such cells, by up to
# 21.9 um, while it moved the 297 cells sized to a larger footprint by
# 5.8 um at most. Its three slew pins were all on such twins, delay cells
# (HB4xp67, which has no other size) that legalization had moved 11 to
# 12 um further from their loads: hold11290/Y read 0.3718 ns at sign-off,
# 1.50 times its reading in this round. Of the 17 delay cells that were
# still over the working limit after their twin, the ones that stayed in
# place read 0.94 to 1.06 times as much after the reroute.
#
# Two other remedies for a delay cell on a long wire were tried on
# top-route-12's first extraction and dropped (scratch runs of this round
# up to its global route): a buffer at the delay cell's output made hold
# repair add 40 insertions instead of 4, and the incremental global route
# after it was still in maze routing after 45 minutes (13 seconds
# without); moving the delay cell to the midpoint of its wire left it,
# after legalization, up to 24 um from that point, since the rows there
# are full of delay cells.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  set master [$inst getMaster]
  if {[dict exists $before $name] && [dict get $before $name] eq [$master getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    if {[dict exists $before $name]} {
      set old_master [[ord::get_db] findMaster [dict get $before $name]]
      if {[$old_master getWidth] == [$master getWidth] && [$old_master getHeight] == [$master getHeight]} {
        $inst setPlacementStatus LOCKED
      }
    }
    lappend moved $inst
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}]
    utl::info FLW 894 "eco_route: $name $was to [[$inst getMaster] getName]"
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 892 "eco_route: [llength $moved] cells new or resized"

# Rewire the nets whose pins changed or moved
set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 893 "eco_route: [dict size $touched] nets to reroute"
global_route -end_incremental
if {[info exists ::env(ECO_CHECKPOINT)]} {
  write_db $::env(ECO_CHECKPOINT)
}

# Detailed routing
# On this database the router stops in its set-up with DRT-1231 (a pin
# without an access point) on nets that the round did not touch: a scan
# enable pin of a broadcast copy's flop, and, with that net's wires
# destroyed, a scan enable pin in a merge buffer, on the routed database of
# top-route-7 even with no change at all, and after a fresh pin_access,
# which found an access point for every pin. Nets without wires passed.
# With ECO_FULL_REROUTE (1 unless set) every signal and clock net's wires
# go, the global routes stay as guides, and the router routes the whole
# design from them, as the route stage did.
set full [expr {![info exists ::env(ECO_FULL_REROUTE)] || $::env(ECO_FULL_REROUTE)}]
if {$full} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 898 "eco_route: every net's wires removed ($destroyed nets), the global routes kept as guides"
}
set route_args [list -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement [dict keys $fill_masters]
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
