# Writes a copy of a partition Liberty in which one output's clock arc is
# later by a fixed amount, for the abstract check's bad case.
# tclsh abstract_shifted_arc.tcl IN.lib OUT.lib PIN SHIFT_PS
lassign $argv in_file out_file pin shift

set channel [open $in_file]
set text [read $channel]
close $channel

set start [string first "pin(\"$pin\")" $text]
if {$start < 0} {
  puts stderr "abstract_shifted_arc: no pin $pin in $in_file"
  exit 1
}
set end [string first "pin(" $text [expr {$start + 4}]]
set group [string range $text $start [expr {$end - 1}]]

proc shifted {shift name body} {
  if {![regexp {values\("([^"]*)"\)} $body -> values]} {
    return $body
  }
  set later {}
  foreach value [split $values ,] {
    lappend later [format %.5f [expr {[string trim $value] + $shift}]]
  }
  return [string map [list "values(\"$values\")" "values(\"[join $later ,]\")"] $body]
}

set count 0
foreach table {cell_rise cell_fall} {
  set position 0
  while {[regexp -indices -start $position "$table\\(\[^)\]*\\)\\s*\\{\[^\}\]*\\}" $group range]} {
    set body [string range $group {*}$range]
    set group [string replace $group {*}$range [shifted $shift $table $body]]
    set position [expr {[lindex $range 0] + 1}]
    incr count
  }
}
if {$count == 0} {
  puts stderr "abstract_shifted_arc: pin $pin has no delay table"
  exit 1
}

set channel [open $out_file w]
puts -nonewline $channel [string replace $text $start [expr {$end - 1}] $group]
close $channel
puts "abstract_shifted_arc: $count tables of $pin later by $shift ps in $out_file"
