# ----------------------------------------------------------------------
# floorplan.tcl
# Top die, tile array and row channels
# ----------------------------------------------------------------------
# Sourced by the floorplan stage after its stock outline. All lengths
# below are in database units unless a name ends in _um.

proc gcd {a b} {
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
}

proc lcm {values} {
    set result 1
    foreach value $values { set result [expr {$result / [gcd $result $value] * $value}] }
    return $result
}

proc snap_down {value grid} { expr {($value / $grid) * $grid} }
proc snap_up {value grid} { expr {(($value + $grid - 1) / $grid) * $grid} }
proc to_dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc to_um {value} { format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ----------------------------------------------------------------------
# Tile size and placement grid
# ----------------------------------------------------------------------
set tile [[ord::get_db] findMaster $tile_master]
if {$tile eq "NULL"} { error "floorplan: no LEF master for $tile_master" }
set tile_width  [$tile getWidth]
set tile_height [$tile getHeight]

set site NULL
foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $kit_site]
    if {$found ne "NULL"} { set site $found }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# A tile origin on this grid keeps every tile pin on the top's own tracks
# and every tile on a row boundary. x: the site width and the pitches of
# the tile's vertical pin layers. y: the row height and the pitches of
# its horizontal pin layers.
set x_pitches [list $site_width]
set y_pitches [list $row_height]
foreach mterm [$tile getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            if {[$layer getDirection] eq "VERTICAL"} {
                lappend x_pitches [$layer getPitchX]
            } else {
                lappend y_pitches [$layer getPitchY]
            }
        }
    }
}
set x_grid [lcm [lsort -unique -integer $x_pitches]]
set y_grid [lcm [lsort -unique -integer $y_pitches]]

# ----------------------------------------------------------------------
# Array arithmetic
# ----------------------------------------------------------------------
# West channels are the widest on the grid within the settings' width,
# which is the specification's limit. Row channels and the strip are the
# smallest on the grid that reach the settings.
set column_pitch  [snap_down [expr {$tile_width + [to_dbu $floorplan_west_channel]}] $x_grid]
set first_column  [snap_down [to_dbu $floorplan_west_channel] $x_grid]
set row_pitch     [snap_up [expr {$tile_height + [to_dbu $floorplan_row_channel]}] $y_grid]
set array_base    [snap_up [to_dbu $floorplan_strip_height] $y_grid]
set north_margin  [snap_up [to_dbu $floorplan_north_margin] $row_height]

set top_die_width  [snap_up [expr {$first_column + ($tile_columns - 1) * $column_pitch + $tile_width}] $site_width]
set top_die_height [expr {$array_base + ($tile_rows - 1) * $row_pitch + $tile_height + $north_margin}]

# Rows start two rows inside the south and north die edges. A rail on the
# die edge itself would lose its vias to the grid.
set core_inset [expr {2 * $row_height}]

foreach row [$block getRows] { odb::dbRow_destroy $row }
initialize_floorplan \
    -die_area  [list 0 0 [to_um $top_die_width] [to_um $top_die_height]] \
    -core_area [list 0 [to_um $core_inset] [to_um $top_die_width] [to_um [expr {$top_die_height - $core_inset}]]] \
    -site      $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Tile placement
# ----------------------------------------------------------------------
# Row 0 is south and column 0 west. Every tile is R0, so the tile-to-tile
# pins of a column face each other across the row channels.
set tile_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    if {![regexp {^u_tile_r([0-9]+)_c([0-9]+)$} [$inst getName] -> row column]} {
        error "floorplan: tile instance [$inst getName] does not follow u_tile_r<row>_c<column>"
    }
    if {$row >= $tile_rows || $column >= $tile_columns} {
        error "floorplan: [$inst getName] lies outside the $tile_rows x $tile_columns array"
    }
    $inst setOrient R0
    $inst setLocation [expr {$first_column + $column * $column_pitch}] [expr {$array_base + $row * $row_pitch}]
    $inst setPlacementStatus FIRM
    incr tile_count
}
if {$tile_count != $tile_rows * $tile_columns} {
    error "floorplan: $tile_count instances of $tile_master, planned [expr {$tile_rows * $tile_columns}]"
}

# ----------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------
# Synthesis leaves one cell per constant. Every tied pin gets its own
# tie, so the ties of row 3's southbound inputs go to the north margin and
# no constant net spans the die.
set primary_vt [lindex $design_vt 0]
foreach tie [list [kit_cell TIELOx1 $primary_vt]/L [kit_cell TIEHIx1 $primary_vt]/H] {
    set tie_pin [get_lib_pins -quiet */$tie]
    if {[llength $tie_pin]} { repair_tie_fanout -separation 0.54 $tie_pin }
}

# The new ties stand on no row yet. Global placement puts each one next
# to its only load.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus UNPLACED }
}

# ----------------------------------------------------------------------
# Row channels
# ----------------------------------------------------------------------
# A row channel carries only the straight tile-to-tile wires, so its rows
# are kept only where they cross a west channel.
set channel_rows {}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    for {set tile_row 0} {$tile_row < $tile_rows - 1} {incr tile_row} {
        set bottom [expr {$array_base + $tile_row * $row_pitch + $tile_height}]
        set top    [expr {$array_base + ($tile_row + 1) * $row_pitch}]
        if {$y >= $bottom && $y + $row_height <= $top} { lappend channel_rows $row }
    }
}
foreach row $channel_rows {
    set name   [$row getName]
    set y      [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    for {set column 0} {$column < $tile_columns} {incr column} {
        set x_end   [expr {$first_column + $column * $column_pitch}]
        set x_start [expr {$column == 0 ? 0 : [snap_up [expr {$x_end - $column_pitch + $tile_width}] $site_width]}]
        odb::dbRow_create $block ${name}_c$column $site $x_start $y $orient HORIZONTAL \
            [expr {($x_end - $x_start) / $site_width}] $site_width
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set report [open $build/reports/floorplan_array.txt w]
puts $report [format "%-28s %10s um" "tile width"                [to_um $tile_width]]
puts $report [format "%-28s %10s um" "tile height"               [to_um $tile_height]]
puts $report [format "%-28s %10s um" "tile origin grid x"        [to_um $x_grid]]
puts $report [format "%-28s %10s um" "tile origin grid y"        [to_um $y_grid]]
puts $report [format "%-28s %10s um" "west channel, column 0"    [to_um $first_column]]
puts $report [format "%-28s %10s um" "west channel, columns 1-3" [to_um [expr {$column_pitch - $tile_width}]]]
puts $report [format "%-28s %10s um" "row channel"               [to_um [expr {$row_pitch - $tile_height}]]]
puts $report [format "%-28s %10s um" "north margin"              [to_um $north_margin]]
puts $report [format "%-28s %10s um" "strip height"              [to_um $array_base]]
puts $report [format "%-28s %10s um" "die width"                 [to_um $top_die_width]]
puts $report [format "%-28s %10s um" "die height"                [to_um $top_die_height]]
close $report
puts [exec cat $build/reports/floorplan_array.txt]

# The stage's own report reads these, in um.
set die_width  [to_um $top_die_width]
set die_height [to_um $top_die_height]
set core_area  [expr {$die_width * ($die_height - 2 * [to_um $core_inset])}]
