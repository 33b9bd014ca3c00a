# Power grid of abarb_top, fed from a bump array on M9
#
# The partitions bring their grid up to M5 straps. M6 crosses them and joins
# those straps, M7 to M9 spread the current from the bumps, which are the
# block's supply pins. The sizes are derived in the power grid and bumps
# document, under "Bump pitch".
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part_master [[ord::get_db] findMaster abarb_part]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set part_x {}
set part_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "abarb_part"} continue
  set box [$inst getBBox]
  lappend part_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend part_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set part_x [lsort -real -unique $part_x]
set part_y [lsort -real -unique $part_y]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Top grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
# M6 carries the spine's horizontal signals: with 0.544 um straps there, and
# the partitions' M6 every 5.4 um, the first global route of top-route-3
# overflowed 2,220 on M6 in the spine, so M6 keeps top-route-2's 0.288 um
# outside the partitions and M7, which signals hardly use, feeds it every
# 5.4 um.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 4.0

# M8 pairs straddle both partition rows' middle rows, 42 pitches apart, where
# the partitions' current comes up from M6 and M7. The offset places the first
# strap's centre line.
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch [expr {([lindex $part_y end] - [lindex $part_y 0]) / 42}]
set m8_offset [expr {fmod([lindex $part_y 0] - ($m8_width + $m8_spacing) / 2 - $core_bottom, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches above M6
# pdngen's default arrays put V6 cuts 34 nm apart where the rules want 45, and
# V8 arrays break the deck's wide-via spacing, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Sign-off puts each partition's current at the middle of its M5 supply
# pins, so a VDD and VSS pair of M6 straps straddles every partition's
# middle row, and the others repeat at twice the partition's own strap
# pitch (at the pitch itself they took a fifth of M6 over the partitions,
# and the spine's signals overflow onto it).
# The offset places the first strap's centre line. M7 crosses that row
# every 5.4 um to take the current up to the M8 pair above it.
set partition_m6_width 0.544
set partition_m6_spacing 0.096
set partition_m6_pitch 10.8
set partition_m6_offset [expr {fmod($part_height / 2 - ($partition_m6_width + $partition_m6_spacing) / 2, $partition_m6_pitch)}]
define_pdn_grid -macro -cells abarb_part -name partition -voltage_domains CORE -grid_over_boundary \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid partition -layer M6 -width $partition_m6_width -spacing $partition_m6_spacing \
  -pitch $partition_m6_pitch -offset $partition_m6_offset -starts_with POWER
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 1.0 -starts_with POWER
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# Bumps
# The bumps stand in rows and columns over the whole block, VDD and VSS in
# a checkerboard. The rows pass over the middle rows of the partitions, six
# rows from the south row's middle to the north row's, and the columns
# divide the partitions' column pitch in three. Each bump is a pin with one
# box on each M9 strap of its net under its pad.
set bump_pad 16.0
set bump_pitch_x [expr {([lindex $part_x 1] - [lindex $part_x 0]) / 3}]
set bump_pitch_y [expr {([lindex $part_y end] - [lindex $part_y 0]) / 6}]

set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set first_column [expr {-int(floor(([lindex $part_x 0] - $die_left - $bump_pad / 2) / $bump_pitch_x))}]
set first_row [expr {-int(floor(([lindex $part_y 0] - $die_bottom - $bump_pad / 2) / $bump_pitch_y))}]

set m9 [[ord::get_db_tech] findLayer M9]
set bumps {VDD 0 VSS 0}
for {set row $first_row} {1} {incr row} {
  set y [expr {[lindex $part_y 0] + $row * $bump_pitch_y}]
  if {$y + $bump_pad / 2 > $die_top} break
  for {set column $first_column} {1} {incr column} {
    set x [expr {[lindex $part_x 0] + $column * $bump_pitch_x}]
    if {$x + $bump_pad / 2 > $die_right} break
    set net [$block findNet [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]]
    set low_x [expr {round(($x - $bump_pad / 2) * $dbu)}]
    set high_x [expr {round(($x + $bump_pad / 2) * $dbu)}]
    set low_y [expr {round(($y - $bump_pad / 2) * $dbu)}]
    set high_y [expr {round(($y + $bump_pad / 2) * $dbu)}]
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        if {[$box xMin] >= $low_x && [$box xMax] <= $high_x && [$box yMin] <= $low_y && [$box yMax] >= $high_y} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
    if {![llength $straps]} {
      error [format "pdn: no %s strap on M9 under the bump at (%.2f, %.2f)" [$net getName] $x $y]
    }
    set term [lindex [$net getBTerms] 0]
    if {$term eq ""} {
      set term [odb::dbBTerm_create $net [$net getName]]
      $term setIoType INOUT
      $term setSigType [$net getSigType]
    }
    set pin [odb::dbBPin_create $term]
    foreach strap $straps {
      odb::dbBox_create $pin $m9 [lindex $strap 0] $low_y [lindex $strap 1] $high_y
    }
    $pin setPlacementStatus FIRM
    dict incr bumps [$net getName]
  }
}
puts [format "pdn: %d VDD and %d VSS bumps, %.2f um by %.2f um apart, %.1f um pads" \
  [dict get $bumps VDD] [dict get $bumps VSS] $bump_pitch_x $bump_pitch_y $bump_pad]

# The flow runs pdngen again after this script, which would build a second
# grid over this one. Clearing the definitions makes that call add nothing.
pdngen -reset
