# Pins of abarb_part, all on the south edge facing the spine
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Groups from west to east, in the order the data flows past the edge
# Line A and line B enter beside their input FIFOs, the core clock, reset
# and static inputs sit in the middle under the pipeline, and the output
# record, the ring and the test ports follow.
set groups {
  line_a  {line_a_valid line_a_data* line_a_credit}
  line_b  {line_b_valid line_b_data* line_b_credit}
  core    {core_clk core_rst time_hold time_stop part_index*}
  out     {out_valid out_data* out_credit}
  ring    {ring_clk ring_rst ring_in_valid ring_in_data* ring_in_ready ring_out_valid ring_out_data* ring_out_ready}
  test    {scan_en scan_in* scan_out*}
}

set ordered {}
foreach {group patterns} $groups {
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && ![info exists placed([$bterm getName])]} {
        lappend matches [$bterm getName]
      }
    }
    if {![llength $matches]} {
      utl::error FLW 801 "pins.tcl: no port matches $pattern"
    }
    foreach name [lsort -dictionary $matches] {
      lappend ordered $name
      set placed($name) $group
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![info exists placed([$bterm getName])]} {
    utl::error FLW 802 "pins.tcl: port [$bterm getName] belongs to no pin group"
  }
}

# Tracks and keep-outs
# Pins alternate between M3 and M5. M5 pins keep off the columns of the M5
# power straps (pdn.tcl), which run down to the core's south edge.
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
proc on_strap {x core_x} {
  set pitch $::env(PART_STRAP_PITCH)
  set phase [expr {fmod($x - $core_x - $::env(PART_STRAP_OFFSET), $pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $pitch}] }
  set pair [expr {2 * $::env(PART_STRAP_WIDTH) + $::env(PART_STRAP_SPACING)}]
  return [expr {$phase > $pitch - 0.06 || $phase < $pair + 0.06}]
}

set layers {M3 M5}
foreach layer $layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks($layer) [lmap track [$grid getGridX] {expr {double($track) / $dbu}}]
  set pitch($layer) [expr {[lindex $tracks($layer) 1] - [lindex $tracks($layer) 0]}]
  set count($layer) 0
}

# Even spread along the edge, each pin on the nearest free track of its layer
set x_min [expr {double([$die xMin]) / $dbu + 1.0}]
set x_max [expr {double([$die xMax]) / $dbu - 1.0}]
set step [expr {($x_max - $x_min) / ([llength $ordered] - 1)}]
set index 0
foreach name $ordered {
  set layer [lindex $layers [expr {$index % 2}]]
  set target [expr {$x_min + $index * $step}]
  set first [lindex $tracks($layer) 0]
  set nearest [expr {round(($target - $first) / $pitch($layer))}]
  set best ""
  foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set track [expr {$nearest + $offset}]
    set x [lindex $tracks($layer) $track]
    if {$x eq "" || $x < $x_min - 0.5 || $x > $x_max + 0.5} continue
    if {[info exists used($layer,$track)]} continue
    if {$layer eq "M5" && [on_strap $x $core_x]} continue
    set best $x
    break
  }
  if {$best eq ""} {
    utl::error FLW 803 "pins.tcl: no free $layer track for $name"
  }
  set used($layer,$track) $name
  incr count($layer)
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  place_pin -pin_name $name -layer $layer -location [list $best 0] -pin_size [list $width 0.4] -force_to_die_boundary
  incr index
}
puts "pins.tcl: [llength $ordered] pins on the south edge, $count(M3) on M3 and $count(M5) on M5"
