# abarb_part constraints in scan shift, both clocks at 100 MHz
set sdc_mode shift
source [file join [file dirname [info script]] func.sdc]
