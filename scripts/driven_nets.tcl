# Names of the nets that a cell drives in a database, each with its driving
# instance, one a line, for scripts/eco_cones.py
read_db $::env(NETS_DATABASE)
set file [open $::env(NETS_OUTPUT) w]
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    puts $file "[$net getName] [[$driver getInst] getName]"
  }
}
close $file
