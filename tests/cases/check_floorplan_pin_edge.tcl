# ----------------------------------------------------------------------
# check_floorplan_pin_edge.tcl
# Bad case: northbound_out_valid moved to the south edge
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set bterm [$block findBTerm northbound_out_valid]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x     [expr {[$box xMin] + 4 * [$block getDbUnitsPerMicron]}]
set width [$box getDX]
set depth [$box getDY]

odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $depth
$bpin setPlacementStatus PLACED
