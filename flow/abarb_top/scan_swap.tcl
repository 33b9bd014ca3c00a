# Scan flops for the top's registers
#
# Each DFFHQN is replaced by the SDFH of the same strength and Vt, which has
# the same QN, with SE on scan_en. SI takes the flop's own D net until the
# chains are stitched after global placement, so no path is added.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> strength vt]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${strength}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFH twin of [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  if {[dict get $nets D] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}

# Every register must have a scan twin by now
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "scan_swap: [$inst getName] ($master) has no scan twin"
  }
}
puts "scan_swap: $swapped flops"
