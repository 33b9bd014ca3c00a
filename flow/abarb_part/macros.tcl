# Macro placement of abarb_part
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value grid origin} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# Reorder pool
# Four 256x128 macros across the north edge in two pairs. All four share the
# address, and each half of the record goes to the same half of both slot
# pairs, so the two macros that share write data face their pins (all on the
# west edge in R0) across a channel of their own. Only the address and
# enables then reach both channels, and no data net has to cross a macro,
# where M2 and M4 have no tracks. The pairs stand back to back in the middle
# and flush with the core's sides, so no short rows are left between them.
set pool [macros_of fakeram_256x128]
if {[llength $pool] != 4} {
  utl::error FLW 811 "macros.tcl: expected 4 fakeram_256x128, found [llength $pool]"
}
set sharing [dict create]
foreach inst $pool {
  set data_net [[$inst findITerm {wd_in[0]}] getNet]
  if {$data_net eq "NULL"} {
    utl::error FLW 814 "macros.tcl: [$inst getName] has no write data on wd_in\[0\]"
  }
  dict lappend sharing [$data_net getName] $inst
}
set pool {}
foreach {data_net insts} [dict get $sharing] {
  if {[llength $insts] != 2} {
    utl::error FLW 815 "macros.tcl: [llength $insts] pool macros share write data $data_net, expected 2"
  }
  lappend pool {*}$insts
}
lassign [size_of [lindex $pool 0]] pool_width pool_height
set channel [expr {(($core_x1 - $core_x0) - 4 * $pool_width) / 2}]
if {$channel < 8.0} {
  utl::error FLW 812 "macros.tcl: the core is too narrow for the pool's pin channels ($channel um)"
}
set pool_y [snap [expr {$core_y1 - $pool_height}] $row_height $core_y0]
set pool_x [list \
  $core_x0 \
  [snap [expr {$core_x0 + $pool_width + $channel}] $site_width $core_x0] \
  [snap [expr {$core_x0 + 2 * $pool_width + $channel}] $site_width $core_x0] \
  [snap [expr {$core_x1 - $pool_width}] $site_width $core_x0]]
set pool_orient {MY R0 MY R0}
foreach inst $pool x $pool_x orient $pool_orient {
  place_macro -macro_name [$inst getName] -location [list $x $pool_y] -orientation $orient
}

# The channels are kept for the buffers that repair and the clock tree put
# on the macros' 267 pins each, so their nets can leave the channel. Soft
# blockages do that. A partial blockage (max density) stalled the detailed
# placer for seven minutes and then left cells unplaced (DPL-0036).
foreach left {0 2} {
  set x0 [expr {[lindex $pool_x $left] + $pool_width}]
  set x1 [lindex $pool_x [expr {$left + 1}]]
  create_blockage -region [list $x0 $pool_y $x1 $core_y1] -soft
}

# Sequence table
# The two 64x64 banks sit in the middle of the logic below the pool, pins
# facing each other across the S1 pipeline that reads them both.
set banks [macros_of fakeregfile_64x64]
if {[llength $banks] != 2} {
  utl::error FLW 813 "macros.tcl: expected 2 fakeregfile_64x64, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set bank_channel 20.0
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set middle_y [expr {($core_y0 + $pool_y) / 2}]
set bank_y [snap [expr {$middle_y - $bank_height / 2}] $row_height $core_y0]
set bank_x [list \
  [snap [expr {$middle_x - $bank_channel / 2 - $bank_width}] $site_width $core_x0] \
  [snap [expr {$middle_x + $bank_channel / 2}] $site_width $core_x0]]
foreach inst $banks x $bank_x orient {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orient
}

foreach inst [concat $pool $banks] {
  $inst setPlacementStatus FIRM
  puts "macros.tcl: [$inst getName] [[$inst getMaster] getName] at [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}] [$inst getOrient]"
}
