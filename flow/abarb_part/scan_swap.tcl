# Scan flop swap of abarb_part
# Every DFFHQN becomes the SDFH of the same strength and Vt. Both give QN as
# the inverse of the captured bit, so the function is unchanged. SE goes to
# scan_en. Until the chains are stitched after global placement, SI shares
# the flop's D net, which keeps the input driven without new cells or paths
# between the clock domains.
set block [ord::get_db_block]
set db [ord::get_db]

# Flops that stay plain, by instance name pattern (config.mk)
set non_scan {}
if {[info exists ::env(PART_NON_SCAN)]} {
  set non_scan $::env(PART_NON_SCAN)
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 821 "scan_swap.tcl: no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> strength vt]} continue
  set name [$inst getName]
  set listed 0
  foreach pattern $non_scan {
    if {[string match $pattern $name]} { set listed 1 }
  }
  if {$listed} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 822 "scan_swap.tcl: no scan twin for $master_name"
  }

  foreach pin {D CLK QN} {
    set net($pin) [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {$net($pin) ne "NULL"} {
      [$scan findITerm $pin] connect $net($pin)
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$net(D) ne "NULL"} {
    [$scan findITerm SI] connect $net(D)
  }
  incr swapped
}

# Any other register left in the netlist has no scan twin and must be listed
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && [$inst getName] ni $kept} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  utl::error FLW 823 "scan_swap.tcl: flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan_swap.tcl: $swapped flops swapped to SDFH, [llength $kept] kept"
