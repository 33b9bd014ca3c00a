# Partitions around the spine
#
# The partitions follow the ring: the south row from west to east, then the
# north row from east to west. The north row is placed R0 and the south row
# MX, so every partition's pin edge (its south edge) faces the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "abarb_part"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set columns [expr {([llength $partitions] + 1) / 2}]
if {$columns != $::env(PART_COLUMNS)} {
  error "floorplan: [llength $partitions] partitions need $columns columns, the die was sized for $::env(PART_COLUMNS)"
}

set part_master [[ord::get_db] findMaster abarb_part]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set column_channel [expr {($die_width - $columns * $part_width) / ($columns + 1)}]
set row_channel [expr {($die_height - 2 * $part_height - $::env(SPINE_HEIGHT)) / 2}]
set spine_bottom [expr {$row_channel + $part_height}]
set spine_top [expr {$spine_bottom + $::env(SPINE_HEIGHT)}]

proc column_left {column} {
  return [expr {$::column_channel + $column * ($::part_width + $::column_channel)}]
}

foreach name $partitions {
  regexp {(\d+)} $name -> index
  if {$index < $columns} {
    set column $index
    set y $row_channel
    set orientation MX
  } else {
    set column [expr {2 * $columns - 1 - $index}]
    set y $spine_top
    set orientation R0
  }
  place_macro -macro_name $name -location [list [column_left $column] $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}
puts [format "floorplan: die %.3f x %.3f um, column channels %.3f um, edge channels %.3f um, spine %.3f to %.3f um" \
  $die_width $die_height $column_channel $row_channel $spine_bottom $spine_top]

# Rows in the spine and the edge channels
#
# Every top cell belongs in the spine, apart from the port buffers, which
# stand in the edge channels beside their pins, and the repeaters of the
# wires between the south edge and the spine. Those wires (the ring head's
# outputs, the scan chains' ends, the reset) climb the column channels for
# about 190 um, beyond the longest unbuffered wire, so the channels between
# the south partitions keep rows for their repeaters: top-route-5, whose
# column channels had none, read up to 0.727 ns of slew on them. The north
# row's channels carry no such wire and are cut. Rows within the
# partitions' halo go too, or tapcell would leave stubs of them. Global
# placement diverged (GPL-0307) with rows in the spine alone, because the
# port buffers had no row near their pins.
set halo $::env(MACRO_ROWS_HALO_Y)
set south_band [list [expr {round(($row_channel - $halo) * $dbu)}] [expr {round(($spine_bottom + $halo) * $dbu)}]]
set north_band [list [expr {round(($spine_top - $halo) * $dbu)}] [expr {round(($spine_top + $part_height + $halo) * $dbu)}]]
set west_end [expr {round(([column_left 0] - $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
set east_start [expr {round(([column_left [expr {$columns - 1}]] + $part_width + $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
set removed 0
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_band 0
  foreach band [list $south_band $north_band] {
    if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} { set in_band 1 }
  }
  if {!$in_band} continue

  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set left [$box xMin]
  set right [$box xMax]
  odb::dbRow_destroy $row
  incr removed

  set west_sites [expr {($west_end - $left) / $site_width}]
  set east_sites [expr {($right - $east_start) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site [expr {$right - $east_sites * $site_width}] $y $orient HORIZONTAL \
      $east_sites $site_width
  }
  if {[$box yMin] < [lindex $south_band 1]} {
    for {set column 0} {$column < $columns - 1} {incr column} {
      set low [expr {round(([column_left $column] + $part_width + $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
      set high [expr {round(([column_left [expr {$column + 1}]] - $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
      set first [expr {$left + (($low - $left + $site_width - 1) / $site_width) * $site_width}]
      set sites [expr {($high - $first) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_channel_$column $site $first $y $orient HORIZONTAL $sites $site_width
        incr channel_rows
      }
    }
  }
}
puts [format "floorplan: %d rows cut to the channels, %d rows in the south column channels, %d rows in all" \
  $removed $channel_rows [llength [$block getRows]]]

# Spine registers
#
# The merge buffers sit in strips along both edges of the spine, under their
# partitions' pin edges. The capture banks (west, middle and east) stand in a
# band below the north strip. Along the middle run the lines, from their
# inputs at the west end through the broadcast register, and the merge chain,
# whose stages sit at their columns, into the output register at the east
# end. Regions never overlap, and cells outside a region are never legalized
# into it.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set middle [expr {$die_width / 2}]
set strip 12.0
set north_strip [list [expr {$spine_top - $strip}] $spine_top]
set south_strip [list $spine_bottom [expr {$spine_bottom + $strip}]]
set bank_strip [list [expr {$spine_top - 2 * $strip}] [expr {$spine_top - $strip}]]
# The middle strip stands halfway between the south merge buffers and the
# capture banks, so that the logic and repair buffers that gather around it
# find the same room above it as below. Centred on the spine, it left 7.5 um
# under the banks, and top-route-4's detailed routing stalled at about 200
# violations there, in bins of 90 to 100% cell area and up to 23 pins per um2.
set middle_center [expr {([lindex $south_strip 1] + [lindex $bank_strip 0]) / 2}]
set middle_strip [list [expr {$middle_center - 6}] [expr {$middle_center + 6}]]
set buffer_width [expr {$part_width - 4}]
set bank_width 32.0
set stage_width 30.0
set output_width 40.0

proc named {pattern} {
  return [lmap inst [$::block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    set inst
  }]
}

# Registers on the clock that a gate drives
proc gated_by {gate} {
  set icg [$::block findInst [string map {[ \\[ ] \\]} $gate]]
  if {$icg eq "NULL"} { error "floorplan: no clock gate $gate" }
  set registers {}
  foreach iterm [[[$icg findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $icg} { lappend registers $inst }
  }
  return $registers
}

proc region {name x_low x_high y_range members} {
  if {![llength $members]} { error "floorplan: region $name has no members" }
  set dbu $::dbu
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round([lindex $y_range 0] * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round([lindex $y_range 1] * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: region %s, %d instances, x %.1f to %.1f, y %.1f to %.1f" $name [llength $members] \
    $x_low $x_high {*}$y_range]
}

# Line inputs and broadcast
# The broadcast registers the records once for each column (abarb_broadcast),
# and each copy stands under its column's line pins, which take the west 59%
# of a partition's pin edge, in the band between the south merge buffers and
# the middle strip. One register for all six partitions, beside the line
# inputs, put 590 die-wide nets and their long-wire buffers into 50 x 12 um,
# where top-route-4 and top-route-5's detailed routing stalled. The valids
# and time holds join the copy of their partition's column. The line inputs
# take the middle strip as far as the first merge stage.
region line_inputs [expr {$core_left + 16}] [expr {$core_left + 136}] $middle_strip [concat [named u_line_a.*] [named u_line_b.*]]
set copy_band [list [expr {[lindex $south_strip 1] + 1.5}] [expr {[lindex $middle_strip 0] - 1.5}]]
set copy_width [expr {0.59 * $part_width}]
set column_members [dict create]
foreach inst [named u_broadcast.*] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_broadcast\.g_column\[(\d+)\]\.} $name -> column]} {
  } elseif {[regexp {^u_broadcast\.[a-z_]+\[(\d+)\]} $name -> index]} {
    set column [expr {$index < $columns ? $index : 2 * $columns - 1 - $index}]
  } else {
    set column 0
  }
  dict lappend column_members $column $inst
}
for {set column 0} {$column < $columns} {incr column} {
  set members [expr {[dict exists $column_members $column] ? [dict get $column_members $column] : {}}]
  region broadcast_$column [expr {[column_left $column] + 2}] [expr {[column_left $column] + 2 + $copy_width}] $copy_band $members
}

# Merge buffers under their partitions, chain stages at their columns
foreach name $partitions {
  regexp {(\d+)} $name -> index
  set column [expr {$index < $columns ? $index : 2 * $columns - 1 - $index}]
  set center [expr {[column_left $column] + $part_width / 2}]
  set y_range [expr {$index < $columns ? $south_strip : $north_strip}]
  region merge_buffer_$index [expr {$center - $buffer_width / 2}] [expr {$center + $buffer_width / 2}] $y_range \
    [named "u_merge.g_buffer\\\[$index\\\].*"]
}
for {set column 1} {$column < $columns} {incr column} {
  set center [expr {[column_left $column] + $part_width / 2}]
  region merge_stage_$column [expr {$center - $stage_width / 2}] [expr {$center + $stage_width / 2}] $middle_strip \
    [named "u_merge.g_column\\\[$column\\\].*"]
}

# Output register and skid entry
region merge_output [expr {$core_right - $output_width}] $core_right $middle_strip \
  [concat [gated_by u_merge.u_output_gate.u_icg] [gated_by u_merge.u_skid_gate.u_icg]]

# Capture banks
region capture_west $core_left [expr {$core_left + $bank_width}] $bank_strip [gated_by u_capture.g_stage\[1\].u_gate.u_icg]
region capture_middle [expr {$middle - $bank_width / 2}] [expr {$middle + $bank_width / 2}] $bank_strip \
  [gated_by u_capture.g_stage\[2\].u_gate.u_icg]
region capture_east [expr {$core_right - $bank_width}] $core_right $bank_strip [gated_by u_capture.g_stage\[3\].u_gate.u_icg]
