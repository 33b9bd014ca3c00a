# A placed abarb_part with one fault of each kind that check_floorplan.tcl
# must report: a pin on the north edge and on M4, a pool macro turned so
# that its pins face away from its pair, a plain flop beside the scan flops,
# a register file moved so that rows reach into its keep-out, and a routing layer above M5.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set die [$block getDieArea]

set bterm [$block findBTerm out_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer M4] [expr {[$die xMax] / 2}] [expr {[$die yMax] - 100}] [expr {[$die xMax] / 2 + 24}] [$die yMax]
$bpin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] fault_plain_flop]
$flop setLocation [expr {[$die xMax] / 4}] [expr {[$die yMax] / 4}]
$flop setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 1000}] $y
    $inst setPlacementStatus FIRM
    break
  }
}

# One chain link broken: the first flop that chain 1 reaches, behind the
# port's buffer, loses its SI
set net [[$block findBTerm {scan_in[1]}] getNet]
set broken 0
for {set step 0} {$step < 4 && !$broken} {incr step} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      set broken 1
      break
    }
    if {[[$iterm getMTerm] getName] eq "A"} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}

write_db $::env(CASE_OUTPUT)
