# A placed engine whose merge queues stand in the east strip, against the floorplan of the specification

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set x [expr {[$die xMax] - round(7.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[string match u_merge.g_queue* [$inst getName]]} {
    lassign [$inst getLocation] old_x y
    $inst setLocation $x $y
  }
}
