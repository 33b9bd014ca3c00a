# Fanout against slew on one database of the partition, at one corner
#
# Writes one line for each signal net with at least FANOUT_MIN loads and one
# driver: net, loads, driver cell, worst slew at a load (ps). Clock nets are
# left out: those that the tree builder marks, and before the tree, the nets
# of clock gates' outputs. The database is timed on FANOUT_SPEF when given, else on the
# placement estimate of the kit's layer RC, with propagated clocks.
#
# Environment: FANOUT_DB, FANOUT_SDC, FANOUT_LIBS, FANOUT_LAYER_RC,
# FANOUT_SPEF (may be empty), FANOUT_MIN, FANOUT_OUT
foreach lib $::env(FANOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(FANOUT_DB)
source $::env(FANOUT_LAYER_RC)
read_sdc $::env(FANOUT_SDC)
if {$::env(FANOUT_SPEF) ne ""} {
  read_spef $::env(FANOUT_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set minimum $::env(FANOUT_MIN)
set out [open $::env(FANOUT_OUT) w]
set written 0
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set cell [get_property [get_cells -of_objects $drivers] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads] < $minimum} {
    continue
  }
  set worst 0.0
  foreach pin $loads {
    foreach rf {rise fall} {
      set slew [get_property $pin slew_max_$rf]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  # The Liberty time unit is the picosecond
  puts $out [format "%s %d %s %.1f" [get_full_name $net] [llength $loads] $cell $worst]
  incr written
}
close $out
if {$written == 0} {
  utl::error FLW 871 "fanout_slew.tcl: no net with $minimum loads or more"
}
puts "fanout_slew: $written nets written to $::env(FANOUT_OUT)"
