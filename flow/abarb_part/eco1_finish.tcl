# ECO 1, last session: fill and the output from the stage's last routed
# database (ECO_FINISH_DATABASE), which no extraction has touched, since an
# extraction drops the detailed router's patches. The fill cells are the
# released database's (ECO_DATABASE).
read_db $::env(ECO_FINISH_DATABASE)
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_DATABASE)
# The shapes stay within the released shapes' extent, from which the views'
# LEF draws the obstructions that the top was routed against (a database
# read anew has its shapes' own bounding box)
set released_box [[[$start_db getChip] getBlock] getBBox]
set box [[ord::get_db_block] getBBox]
set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set keep [list [$released_box xMin] [$released_box yMin] [$released_box xMax] [$released_box yMax]]
if {[$box xMin] < [lindex $keep 0] || [$box yMin] < [lindex $keep 1] ||
    [$box xMax] > [lindex $keep 2] || [$box yMax] > [lindex $keep 3]} {
  utl::error FLW 741 "eco1_finish: the shapes' extent $extent reaches outside the released $keep"
}
utl::info FLW 740 "eco1_finish: the shapes' extent $extent lies within the released $keep"
set fill_masters [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
if {![dict size $fill_masters]} {
  utl::error FLW 738 "eco1_finish: the released database has no fill cells"
}
filler_placement [dict keys $fill_masters]
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
utl::info FLW 739 "eco1_finish: filled [file tail $::env(ECO_FINISH_DATABASE)] with [dict size $fill_masters] masters into [file tail $::env(ECO_OUTPUT)]"
