# ----------------------------------------------------------------------
# regions.tcl
# Strip placement guides by register name
# ----------------------------------------------------------------------
# Registers and clock gates keep their RTL names through synthesis (with
# escaped brackets in the database), so the guides hold those. The logic
# between them follows by connectivity.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# ----------------------------------------------------------------------
# Strip geometry from the placed tiles
# ----------------------------------------------------------------------
set strip_bottom [expr {[$die yMin] + [um 0.54]}]
set strip_top    [[[$block findInst u_tile_r0_c0] getBBox] yMin]
set band_bottom  [expr {$strip_top - [um $place_column_band]}]

set column_spans {}
for {set column 0} {$column < $tile_columns} {incr column} {
    set box [[$block findInst u_tile_r0_c$column] getBBox]
    set left [expr {$column == 0 ? [$die xMin] : [lindex $column_spans end 1]}]
    lappend column_spans [list $left [$box xMax]]
}

# ----------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------
# Each column's base set (bits 126c to 126c+125 of launch_base_q) and its
# mask alignment go under that column. The collector's own registers and
# the output register go to the centre. Every other register of the data
# path is front end. The reset, divider and stall registers fan out to the
# whole die and stay free.
set free_registers {core_rst_n_q* div_q* stall*}

proc register_group {name} {
    if {[regexp {^launch_base_q\\?\[([0-9]+)\\?\]} $name -> bit]} {
        return column[expr {$bit / 126}]
    }
    if {[regexp {^u_collector\.column_align\\?\[([0-9]+)\\?\]\.} $name -> column]} {
        return column$column
    }
    if {[string match u_collector.* $name] || [string match quad_* $name]} {
        return collector
    }
    foreach pattern $::free_registers {
        if {[string match $pattern $name]} { return "" }
    }
    return front_end
}

set members [dict create]
set areas   [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDFH|DFF|ICG)} [$master getName]]} continue
    set group [register_group [$inst getName]]
    if {$group eq ""} continue
    dict lappend members $group $inst
    dict incr areas $group [expr {[$master getWidth] * [$master getHeight]}]
}

# ----------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set guides [dict create \
    front_end [list [$die xMin] $strip_bottom [expr {[$die xMin] + [um $place_front_end_width]}] $band_bottom] \
    collector [list [expr {$centre - [um $place_collector_width] / 2}] $strip_bottom \
                    [expr {$centre + [um $place_collector_width] / 2}] $band_bottom]]
for {set column 0} {$column < $tile_columns} {incr column} {
    lassign [lindex $column_spans $column] left right
    dict set guides column$column [list $left $band_bottom $right $strip_top]
}

set report [open $build/reports/regions.txt w]
puts $report [format "%-10s %8s %10s %10s %8s" group registers "area um2" "guide um2" "fill %"]
dict for {group box} $guides {
    if {![dict exists $members $group]} { error "regions: no register matches the $group guide" }
    set region [odb::dbRegion_create $block $group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set instance_group [odb::dbGroup_create $region $group]
    foreach inst [dict get $members $group] { $instance_group addInst $inst }

    lassign $box x1 y1 x2 y2
    set guide_area    [expr {($x2 - $x1) * ($y2 - $y1) / double($dbu * $dbu)}]
    set register_area [expr {[dict get $areas $group] / double($dbu * $dbu)}]
    puts $report [format "%-10s %8d %10.1f %10.1f %8.1f" $group [llength [dict get $members $group]] \
                      $register_area $guide_area [expr {100.0 * $register_area / $guide_area}]]
}
close $report
puts [exec cat $build/reports/regions.txt]
