# Estimated against extracted capacitance of each routed signal net (OpenROAD)
#
# Two estimates stand beside the extraction: the one after global routing
# (scripts/net_caps_grt.tcl, per layer, which the flow's last repair before
# detailed routing times with) and the placement estimate (one averaged
# figure per micron, which timing before global routing uses).
set database $::env(RC_DATABASE)
set work $::env(RC_WORK)
file mkdir $work

proc fail {message} {
  puts "FAIL net_caps: $message"
  exit 1
}

foreach file [concat $database $::env(RC_LIBS) $::env(RC_LAYER_RC) $::env(RC_RULES) $::env(RC_GRT_SPEF)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

read_db $database
foreach library $::env(RC_LIBS) {
  read_liberty $library
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Total capacitance of each net in a SPEF, in fF, by the database's name
# The writers escape brackets and may shorten names through a name map.
proc spef_caps {file} {
  set channel [open $file]
  set scale 1.0
  set names {}
  set caps {}
  set section ""
  while {[gets $channel line] >= 0} {
    if {[string match "\*C_UNIT *" $line]} {
      lassign $line keyword value unit
      set scale [expr {$value * ([string toupper $unit] eq "PF" ? 1000.0 : 1.0)}]
    } elseif {$line eq "*NAME_MAP"} {
      set section names
    } elseif {[string match "\*D_NET *" $line]} {
      lassign $line keyword name total
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set caps [string map {\\ ""} $name] [expr {$total * $scale}]
    } elseif {$section eq "names" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
      dict set names $key $name
    } elseif {[string match "\*PORTS*" $line] || [string match "\*D_NET*" $line]} {
      set section ""
    }
  }
  close $channel
  return $caps
}

# Estimate, as the flow makes it before routing
source $::env(RC_LAYER_RC)
estimate_parasitics -placement -spef_file $work/estimated.spef

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $work/extracted.spef

set estimated [spef_caps $work/estimated.spef]
set extracted [spef_caps $work/extracted.spef]
set routed_estimate [spef_caps $::env(RC_GRT_SPEF)]

# Routed length, vias left out
proc wire_length {wire} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  set total 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        incr total [$box getLength]
      }
    }
  }
  return $total
}

# Routed signal nets
# Clock nets are estimated on their own layer and supplies are not
# estimated, so both stay out.
set table [open $::env(RC_OUT) w]
puts $table "net,length_um,grt_estimated_ff,placement_estimated_ff,extracted_ff"
set missing 0
set new_nets 0
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [string map {\\ ""} [$net getName]]
  if {![dict exists $estimated $name] || ![dict exists $extracted $name]} {
    incr missing
    continue
  }
  # A net that the ECO added after global routing has no estimate there
  if {![dict exists $routed_estimate $name]} {
    incr new_nets
    continue
  }
  set length [expr {double([wire_length $wire]) / $dbu}]
  puts $table [format "%s,%.3f,%.5f,%.5f,%.5f" $name $length [dict get $routed_estimate $name] \
    [dict get $estimated $name] [dict get $extracted $name]]
  incr count
}
close $table
puts "net_caps: $count routed signal nets, $missing without a value in both SPEFs, $new_nets added after global routing"
if {$count == 0} {
  fail "no routed signal net in $database"
}
if {$missing} {
  fail "$missing routed signal nets are missing from a SPEF"
}
