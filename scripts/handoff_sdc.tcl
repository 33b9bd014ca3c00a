# Constraints of one level and mode as integration reads them, resolved on
# the final layout
#
# The project's SDC counts port budgets from the clock tree's mean arrival,
# which needs the built tree and the procedures of the sign-off command. The
# written file names the reference registers instead and stands alone.
set mode $::env(HANDOFF_MODE)
set out_file $::env(HANDOFF_OUT)

foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_DATABASE) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    puts "FAIL handoff_sdc $mode: missing $file"
    exit 1
  }
}

suppress_message STA 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The check of unconstrained endpoints is the sign-off's. Here the file must
# at least carry every clock of the level.
foreach clock {core_clk ring_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    puts "FAIL handoff_sdc $mode: no clock $clock after reading $::env(HANDOFF_SDC)"
    exit 1
  }
}
write_sdc -no_timestamp $out_file
puts "handoff_sdc $mode: $out_file"
