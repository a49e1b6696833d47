# ----------------------------------------------------------------------
# route_keepouts.tcl
# Signal keep-out over the tiles
# ----------------------------------------------------------------------
# Tiles own M2 to M6 under their outline, and their abstracts block those
# layers whole. No top signal runs over a tile on M7 either, so M7 gets
# an obstruction over every tile. It is added only for routing, because
# pdngen keeps its own straps out of obstructions.

set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer $route_max_layer]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
