# A copy of a placed or routed database with LVT cells swapped for their SLVT
# twins until SLVT holds 30% of the standard cells, which check_vt_share.tcl
# must reject
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

# The twins share the footprint and pins, so each swap leaves the placement legal
set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr slvt }
}
if {$slvt < $wanted} {
  error "vt_swap: only $slvt of [llength $cells] cells are SLVT, $wanted wanted"
}
puts "vt_swap: $slvt of [llength $cells] standard cells are SLVT"

write_db $::env(CASE_OUTPUT)
