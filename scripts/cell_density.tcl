# Cell area and signal pins of the standard cells in bins of a database
#
# Prints one line a bin: x and y of its lower left corner in um, the share
# of the bin's area that cells cover (%), the count of connected signal pins
# and the count of cells. Taps and fill are left out; hardened blocks too.
# usage: DENSITY_DATABASE=X.odb [DENSITY_BIN="10 5"] [DENSITY_Y="185 270"]
#        openroad -no_init -exit scripts/cell_density.tcl
read_db $::env(DENSITY_DATABASE)
set bin {10 5}
if {[info exists ::env(DENSITY_BIN)]} { set bin $::env(DENSITY_BIN) }
set y_range {-1e9 1e9}
if {[info exists ::env(DENSITY_Y)]} { set y_range $::env(DENSITY_Y) }
lassign $bin bin_x bin_y
lassign $y_range y_low y_high

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
array set area {}
array set pins {}
array set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < $y_low || $y > $y_high} continue
  set key "[expr {int(floor($x / $bin_x)) * $bin_x}] [expr {int(floor($y / $bin_y)) * $bin_y}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
    set pins($key) 0
    set cells($key) 0
  }
  set area($key) [expr {$area($key) + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  incr cells($key)
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr pins($key)
    }
  }
}
if {![array size area]} {
  puts "FAIL cell_density: no cells in the range"
  exit 1
}
puts "# x_um y_um area_pct signal_pins cells"
foreach key [lsort -dictionary [array names area]] {
  puts [format "%s %.1f %d %d" $key [expr {100.0 * $area($key) / ($bin_x * $bin_y)}] $pins($key) $cells($key)]
}
