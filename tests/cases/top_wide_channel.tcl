# Top with a wide channel
# u_slice0 is moved 4 um north, which widens the west channel to 14.8 um, over the 12 um limit.
set block [ord::get_db_block]
set slice [$block findInst u_slice0]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation $x [expr {$y + 4 * [$block getDbUnitsPerMicron]}]
$slice setPlacementStatus FIRM
