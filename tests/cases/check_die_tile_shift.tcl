# ----------------------------------------------------------------------
# check_die_tile_shift.tcl
# Bad case: u_tile_r1_c2 moved 3 um east
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set tile  [$block findInst u_tile_r1_c2]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 3 * [$block getDbUnitsPerMicron]}] $y
$tile setPlacementStatus FIRM
