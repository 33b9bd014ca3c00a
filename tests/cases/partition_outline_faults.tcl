# A copy of a placed or routed abarb_part whose die is a fifth wider than
# planned and which carries extra hold buffers up to 62% utilization, for
# check_floorplan.tcl to reject on its outline and its utilization
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dx] * 6 / 5}] [$die yMax]]

# Buffers are left unplaced, so the check judges cells by their rows alone
set core [$block getCoreArea]
set filled 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set filled [expr {$filled + double([$master getWidth]) * [$master getHeight]}]
  }
}
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count [expr {int(ceil((0.62 * [$core dx] * [$core dy] - $filled) / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer fault_hold_buffer_$index
}
global_connect
puts [format "partition_outline_faults: die %.3f um wide, %d buffers added" [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}] $count]

write_db $::env(CASE_OUTPUT)
