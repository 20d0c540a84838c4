# Hard blocks of one level's final database: instance, master, orientation, location and box in database units

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# A bad case edits the database before it is read out
if {[info exists ::env(HANDOFF_CASE)] && $::env(HANDOFF_CASE) ne ""} {
  source $::env(HANDOFF_CASE)
}

set out [open $::env(HANDOFF_OUT) w]
set die [$block getDieArea]
puts $out "units\t[$block getDefUnits]"
puts $out "die\t[$block getName]\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  puts $out [join [list inst [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] $x $y \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getWidth] [$master getHeight]] \t]
}
close $out
