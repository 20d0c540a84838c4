# A placed slice spoiled in six ways, each against one floorplan or scan target

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Settings: the start utilization and the top routing layer move off their targets
set cfg(utilization) 0.60
set cfg(max_layer) M6

# The first ring bank turns its pins to the core edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] 0]
$first setPlacementStatus PLACED
$first setOrient R0

# A cell moves next to the second macro, inside its keep-out
set second [lindex $macros 1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match *BUF* [[$inst getMaster] getName]]} {
    set box [$second getBBox]
    $inst setLocation [expr {[$box xMax] + 54}] [expr {[$box yMin] + 5400}]
    break
  }
}

# A record input moves to the south edge
set bterm [$block findBTerm send_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 10000 0 [expr {10000 + $width}] $height

# One flop leaves its chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
