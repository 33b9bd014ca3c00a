# abarb_top scan shift: both clocks at 100 MHz and scan_en held high
set constraint_mode shift
source [file join [file dirname [info script]] func.sdc]
