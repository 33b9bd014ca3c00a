# The top's M6 shapes over one partition copy, in the partition's coordinates (OpenROAD)
set database $::env(CUT_TOP_DATABASE)
set out $::env(CUT_OUT)

proc fail {message} {
  puts "FAIL m6_top_cut: $message"
  exit 1
}

if {![file readable $database]} {
  fail "missing $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]

# Partition copies
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CUT_MASTER)} {
    dict set copies [string map {\\ ""} [$inst getName]] $inst
  }
}
if {![dict size $copies]} {
  fail "no instance of $::env(CUT_MASTER) in $database"
}

# M6 wire segments and straps of the top, vias left out
set shapes {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] supply]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $segment]} {
      set box [$segment cget -shape]
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] signal]
      }
    }
  }
}
puts "m6_top_cut: [llength $shapes] M6 shapes in the top"

# Clip to each copy and mirror into the partition's own frame
# A north-row copy is placed R0 and a south-row copy MX, which mirrors y
# about the copy's horizontal centre line.
set area {}
set length {}
set local {}
dict for {name inst} $copies {
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "$name is placed $orient, only R0 and MX are handled"
  }
  set frame [$inst getBBox]
  set left [$frame xMin]
  set bottom [$frame yMin]
  set right [$frame xMax]
  set top [$frame yMax]
  set height [[$inst getMaster] getHeight]
  set covered 0
  set signal 0
  set rects {}
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2 kind
    set x1 [expr {max($x1, $left)}]
    set y1 [expr {max($y1, $bottom)}]
    set x2 [expr {min($x2, $right)}]
    set y2 [expr {min($y2, $top)}]
    if {$x1 >= $x2 || $y1 >= $y2} continue
    incr covered [expr {($x2 - $x1) * ($y2 - $y1)}]
    if {$kind eq "signal"} {
      incr signal [expr {max($x2 - $x1, $y2 - $y1)}]
    }
    set x1 [expr {$x1 - $left}]
    set x2 [expr {$x2 - $left}]
    if {$orient eq "R0"} {
      lappend rects [list $x1 [expr {$y1 - $bottom}] $x2 [expr {$y2 - $bottom}]]
    } else {
      lappend rects [list $x1 [expr {$height - ($y2 - $bottom)}] $x2 [expr {$height - ($y1 - $bottom)}]]
    }
  }
  set share [expr {double($covered) / (($right - $left) * ($top - $bottom))}]
  puts [format "m6_top_cut: %s %s %d shapes, M6 covers %.1f%% of its box, %.1f um of signal wire" \
    $name $orient [llength $rects] [expr {100 * $share}] [expr {double($signal) / $dbu}]]
  dict set area $name $share
  dict set length $name $signal
  dict set local $name $rects
}

# The named copy, or the one with the most signal M6 above it
# The top's M6 straps cross every copy alike, so its signal wires decide.
set chosen $::env(CUT_COPY)
if {$chosen eq ""} {
  set chosen [lindex [lsort -integer -decreasing -stride 2 -index 1 $length] 0]
}
if {![dict exists $local $chosen]} {
  fail "no copy named $chosen"
}
set channel [open $out w]
puts $channel "# M6 of [file tail $database] over $chosen ([[dict get $copies $chosen] getOrient]), partition database units"
puts $channel "units $dbu"
foreach rect [dict get $local $chosen] {
  puts $channel $rect
}
close $channel
puts [format "m6_top_cut: chose %s, %d shapes, M6 covers %.1f%% of its box, %.1f um of signal wire" $chosen \
  [llength [dict get $local $chosen]] [expr {100 * [dict get $area $chosen]}] [expr {double([dict get $length $chosen]) / $dbu}]]
