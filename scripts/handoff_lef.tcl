# Abstract of the top level as a chip places it: outline, pins and the
# layers that its own wiring occupies
set database $::env(HANDOFF_DATABASE)
if {![file readable $database]} {
  puts "FAIL handoff_lef: missing $database"
  exit 1
}
read_db $database
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
puts "handoff_lef: $::env(HANDOFF_OUT)"
