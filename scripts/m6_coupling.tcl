# Extraction of the partition with grounded M6 above it (OpenRCX)
# COUPLING_COVER is "none", "tracks" (a wire on every M6 track over the die)
# or a file of rectangles from m6_top_cut.tcl.
set database $::env(COUPLING_DATABASE)
set cover $::env(COUPLING_COVER)

proc fail {message} {
  puts "FAIL m6_coupling: $message"
  exit 1
}

set inputs [list $database $::env(COUPLING_RULES) $::env(COUPLING_LAYER_RC)]
if {$cover ni {none tracks}} {
  lappend inputs $cover
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]

# Via resistance as the flow's kit figures give it
# The rules hold none, so the cut layers take the kit's values, in ohms.
set channel [open $::env(COUPLING_LAYER_RC)]
set cuts 0
while {[gets $channel line] >= 0} {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {!$cuts} {
  fail "no via resistance in $::env(COUPLING_LAYER_RC)"
}

# Grounded M6 shapes join VSS as stripes
# No cell pin touches M6 in the partition, so they only load the wires below.
set ground [$block findNet VSS]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
  fail "no ground net VSS in $database"
}
set rects {}
if {$cover eq "tracks"} {
  set pitch [$m6 getPitch]
  set width [$m6 getWidth]
  if {[$m6 getDirection] ne "HORIZONTAL"} {
    fail "M6 is not horizontal in the technology"
  }
  for {set y [expr {[$die yMin] + $pitch / 2}]} {$y + $width / 2 <= [$die yMax]} {incr y $pitch} {
    lappend rects [list [$die xMin] [expr {$y - $width / 2}] [$die xMax] [expr {$y + $width / 2}]]
  }
} elseif {$cover ne "none"} {
  set channel [open $cover]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[regexp {^units (\d+)$} $line -> units]} {
      if {$units != $dbu} {
        fail "$cover is in $units units a micron, the database in $dbu"
      }
    } elseif {[regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> x1 y1 x2 y2]} {
      lappend rects [list $x1 $y1 $x2 $y2]
    } else {
      fail "unparsed line in $cover: $line"
    }
  }
  close $channel
  if {![info exists units] || ![llength $rects]} {
    fail "no units or no rectangle in $cover"
  }
}
if {[llength $rects]} {
  set swire [odb::dbSWire_create $ground ROUTED]
  set area 0
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    odb::dbSBox_create $swire $m6 $x1 $y1 $x2 $y2 STRIPE
    incr area [expr {($x2 - $x1) * ($y2 - $y1)}]
  }
  puts [format "m6_coupling: %d grounded M6 shapes cover %.1f%% of the die" [llength $rects] \
    [expr {100.0 * $area / ([$die dx] * [$die dy])}]]
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(COUPLING_RULES)
write_spef $::env(COUPLING_SPEF)

# Routed M5 length of each signal net, vias left out
set table [open $::env(COUPLING_M5) w]
puts $table "net,m5_um"
set m5 [$tech findLayer M5]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set length 0
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $segment]} {
      set box [$segment cget -shape]
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        incr length [$box getLength]
      }
    }
  }
  if {$length} {
    puts $table [format "%s,%.3f" [string map {\\ ""} [$net getName]] [expr {double($length) / $dbu}]]
  }
}
close $table
puts "m6_coupling: wrote $::env(COUPLING_SPEF)"
