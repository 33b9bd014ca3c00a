# Partition instances without parameters
#
# slang hands the black box's localparams to every instance as parameters,
# and OpenROAD's netlist reader takes none, so they are dropped here. The
# partition is never instantiated with an override.
set part_rtl [file join [file dirname [info script]] .. .. rtl part abarb_part.sv]
set file [open $part_rtl]
set text [read $file]
close $file
foreach {match name} [regexp -all -inline {localparam\s+(?:\w+\s+)*?(\w+)\s*=} $text] {
  setparam -unset $name t:abarb_part
}
