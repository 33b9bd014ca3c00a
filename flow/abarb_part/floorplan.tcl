# Core size of abarb_part from its synthesized cells and macros
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell and macro area
# Flops are counted as the scan flops that replace them after the floorplan,
# so the core is sized for the netlist that is placed.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> strength vt]} {
    set master [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Taps come every 25 um in each row plus one at each row end, which is about
# 3% of a row here. The outline keeps PART_ASPECT (height over width).
set utilization [expr {$::env(PART_UTILIZATION) / 100.0}]
set aspect $::env(PART_ASPECT)
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [expr {double([$tap getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {sqrt($core_area / $aspect)}]
  set height [expr {$width * $aspect}]
  set rows [expr {int($height / $row_height)}]
  set tap_area [expr {$rows * (ceil($width / 25.0) + 2) * $tap_width * $row_height}]
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
}
set width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {round($width * $aspect / $row_height) * $row_height}]

# Two rows of margin keep the pins at the south edge clear of the cells.
set margin [expr {2 * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts [format "abarb_part floorplan: %d flops, cells %.0f um2, macros %.0f um2, taps %.0f um2" $flops $cell_area $macro_area $tap_area]
puts [format "abarb_part floorplan: core %.3f x %.3f um at %.1f%%, die %s" $width $height [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($width * $height)}] $::env(DIE_AREA)]
