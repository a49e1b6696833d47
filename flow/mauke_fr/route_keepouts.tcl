# ----------------------------------------------------------------------
# route_keepouts.tcl
# Signal keep-out over the tiles
# ----------------------------------------------------------------------
# Tiles own M2 to M6 under their outline. No top signal runs over a tile
# on M7 either, so M7 gets an obstruction over every tile. It is added
# only for routing, because pdngen keeps its own straps out of
# obstructions.

set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer $route_max_layer]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The routed tile's abstract stops its obstructions short of the east
# edge (0.367 um on M1 to M6), where the tile has no pins. That strip is
# closed on each layer that it leaves open.
set tile [[ord::get_db] findMaster $tile_master]
set reach [dict create]
foreach obstruction [$tile getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {![dict exists $reach $name] || [$obstruction xMax] > [dict get $reach $name]} {
        dict set reach $name [$obstruction xMax]
    }
}
dict for {name east} $reach {
    if {$east >= [$tile getWidth]} continue
    set layer [[ord::get_db_tech] findLayer $name]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] + $east}] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "route keep-outs: $name closed from [expr {$east / double([$block getDbUnitsPerMicron])}] um to the tile's east edge"
}
