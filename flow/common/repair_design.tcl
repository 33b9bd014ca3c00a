# repair_design with the level's longest unbuffered wire (MAX_WIRE_LENGTH, um)
#
# Sourced ahead of each repair (PRE_RESIZE_TCL, PRE_GLOBAL_ROUTE_TCL and
# post_cts.tcl), it replaces the flow's helper. The margins stay the flow's
# SLEW_MARGIN and CAP_MARGIN, which the kit steps down by stage. Without
# MAX_WIRE_LENGTH the helper does what the flow's does.
proc ::repair_design_helper {} {
  set arguments {-verbose}
  foreach {name flag} {CAP_MARGIN -cap_margin SLEW_MARGIN -slew_margin MAX_WIRE_LENGTH -max_wire_length} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend arguments $flag $::env($name)
    }
  }
  puts "repair_design $arguments"
  repair_design {*}$arguments
}
