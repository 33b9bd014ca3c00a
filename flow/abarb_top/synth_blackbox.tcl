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

# Reset copies
# Each reset synchronizer registers its reset once for every partition, level
# with its own stage 2, so that every copy can be placed near its partition.
# Synthesis would merge these equal registers, wreduce by folding the bits of
# one register and opt_merge by joining registers. So the synchronizers'
# registers are split into single bits here and marked keep, which opt_merge
# respects. The bits are named after their registers at once, because a
# later rename would take another name of the same net (delay for stage).
simplemap {abarb_reset_sync*/t:$dff}
setattr -set keep 1 {abarb_reset_sync*/t:$_DFF_P_}
yosys rename -wire {abarb_reset_sync*/t:$_DFF_P_}
