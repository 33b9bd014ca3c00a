# Threshold-voltage mix of one level, from the master names in a database
#   openroad -no_init -no_splash -exit scripts/check_vt_share.tcl, with CHECK_ODB in the environment
if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL vt: $::env(CHECK_ODB) does not exist"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]

# Instances by kind
# Macros, taps and fillers are counted apart and left out of the share,
# which is taken over the standard cells alone.
set counts [dict create L 0 SL 0 R 0]
set macros 0
set taps 0
set fillers 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    incr taps
  } elseif {[$master isFiller]} {
    incr fillers
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]

set failures 0
proc share {count total} {
  return [expr {$total ? 100.0 * $count / $total : 0.0}]
}

set flavours {L LVT SL SLVT R RVT}
puts "$design: $cells standard cells, $macros macros, $taps taps and endcaps, $fillers fillers"
foreach {flavour name} $flavours {
  set count [dict get $counts $flavour]
  puts [format "  %-4s %7d  %5.1f%%" $name $count [share $count $cells]]
}

if {[llength $unknown]} {
  puts "FAIL vt: [llength $unknown] standard cells of no known flavour, first [lindex $unknown 0]"
  incr failures
}
if {$cells == 0} {
  puts "FAIL vt: $design has no standard cells to judge"
  incr failures
} else {
  set slvt_limit 28.0
  set slvt_share [share [dict get $counts SL] $cells]
  if {$slvt_share > $slvt_limit} {
    puts [format "FAIL vt: SLVT on %.1f%% of %d standard cells, above %.0f%%" $slvt_share $cells $slvt_limit]
    incr failures
  } else {
    puts [format "PASS vt: SLVT on %.1f%% of %d standard cells, within %.0f%%" $slvt_share $cells $slvt_limit]
  }
}

if {$failures} {
  puts "check_vt_share: $design failed"
  exit 1
}
puts "check_vt_share: $design passed"
