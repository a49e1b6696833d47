# ----------------------------------------------------------------------
# regions.tcl
# Strip register groups, pre-placed by name
# ----------------------------------------------------------------------
# Registers keep their RTL names through synthesis (with escaped
# brackets in the database). Each group is spread evenly over its own
# rectangle of the strip and set FIRM, so that global placement keeps it
# there and places the logic between the groups by wirelength. The
# global placement stage sets them PLACED again before legalization.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# ----------------------------------------------------------------------
# Rows and strip geometry
# ----------------------------------------------------------------------
set site NULL
foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $kit_site]
    if {$found ne "NULL"} { set site $found }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# The tap stage cuts the rows in a halo under the tiles, so the strip
# ends at the highest row top below row 0.
set tile_box     [[$block findInst u_tile_r0_c0] getBBox]
set strip_bottom [expr {[$die yMin] + [um 1.08]}]
set strip_top    [$die yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > [$tile_box xMin] && [$box xMin] < [$tile_box xMax] && [$box yMax] <= [$tile_box yMin]} {
        set strip_top [expr {max($strip_top, [$box yMax])}]
    }
}
set band_bottom  [expr {$strip_top - [um $place_column_band]}]
set centre       [expr {([$die xMin] + [$die xMax]) / 2}]

# ----------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------
# Front end: transfer register and the column-0 base, west end below the
# column bands, the base nearest the tiles. Each column's launch module
# (launch registers on top, stage registers below them) and its mask
# alignment fill the band at the top of the strip under that column. The
# skid, buffer and output register take the collector's rectangle below
# the bands. The edge setup and Booth registers, and the reset, divider,
# stall, AXI and tag pipeline registers, stay free.
# The launch registers of the base, A, B and the increments hold
# complements under their own names, and their column is the tile that
# each drives. The valid launch register counts with the stage registers.
proc register_group {name} {
    if {[regexp {^u_column_launch_c[0-9]+\.launch_(base|edge_a|edge_b|increment)_complement_q} $name]} {
        return [list launch 2]
    }
    if {[regexp {^u_column_launch_c([0-9]+)\.} $name -> column]} {
        return [list column$column 1]
    }
    if {[regexp {^u_collector\.(column_align|aligned_mask)} $name]} {
        return [list alignment 0]
    }
    if {[regexp {^u_collector\.(aligned_|skid\.|buffer\.)} $name] || [string match quad_* $name]} {
        return [list collector 0]
    }
    if {[regexp {^(transfer_|u_transfer_register\.|sample_)} $name]} {
        return [list front_end 0]
    }
    if {[string match {feed_base*} $name]} {
        return [list front_end 1]
    }
    return ""
}

# A launch register drives row 0 of its own column from QN, directly or
# through one inverter or buffer. Within its rank it is placed in the
# order of that pin's x, so each bus runs straight to the tile instead of
# crossing itself, as it did in name order. A stage register follows the
# launch register that it feeds.
proc tile_pin {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {^u_tile_r0_c([0-9]+)$} [$load getName] -> column]} {
                    set box [$iterm getBBox]
                    return [list $column [expr {([$box xMin] + [$box xMax]) / 2}]]
                }
                if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal]} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return {}
}

# A mask alignment register is a link of a chain that starts at a row 0
# tile's southbound pin: the capture register, the delay stages and the
# alignment output. The whole chain stands in its column under that pin,
# so each mask bit crosses the strip once, from the alignment output to
# the collector. With the output registers in the collector's bit slices
# and the delay stages in name order, the chains led the trial route's
# horizontal overflow (run O06: 1,203 of the named nets in its congested
# gcells were alignment registers and row 0 mask pins).
proc mask_source {inst} {
    for {set link 0} {$link < 10} {incr link} {
        set iterm [$inst findITerm D]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {} }
        set net [$iterm getNet]
        set driver ""
        for {set level 0} {$level < 4 && $driver eq ""} {incr level} {
            set source ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set source $candidate }
            }
            if {$source eq ""} { return {} }
            set cell [$source getInst]
            if {[regexp {^u_tile_r0_c([0-9]+)$} [$cell getName] -> column]} {
                set box [$source getBBox]
                return [list $column [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
            if {[regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
                set net [[$cell findITerm A] getNet]
                if {$net eq "NULL"} { return {} }
                continue
            }
            set driver $cell
        }
        if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} { return {} }
        set inst $driver
    }
    return {}
}

proc launch_load {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[lindex [register_group [$load getName]] 0] eq "launch"} {
                    return [$load getName]
                }
                if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal]} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}

# The collector's mask registers (alignment output, skid, buffer slots
# and output register) are placed by mask bit: every register that holds
# bit b of a quad mask stands in one column, so the crossbar's selects run
# along the column and only the selects cross it. The record's tag bits of
# the output register follow the mask bits, and the rest of the group the
# tag bits.
proc collector_bit {name} {
    if {[regexp {^u_collector\.(skid\.skid_mask_q|buffer\.group_slots\\?\[[0-9]+\\?\]\.slot_mask_q)\\?\[([0-9]+)\\?\]} $name -> kind bit]} {
        return [expr {$bit % 32}]
    }
    if {[regexp {^quad_data\\?\[([0-9]+)\\?\]} $name -> bit]} {
        return [expr {$bit % 64}]
    }
    return 64
}

set members [dict create]
set unsliced 0
set launch_key [dict create]
set stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set group [register_group [$inst getName]]
    if {$group eq ""} continue
    lassign $group name rank
    set key 0
    if {$name eq "alignment"} {
        set pin [mask_source $inst]
        if {$pin eq ""} {
            error "regions: [$inst getName] does not lead back to a row 0 mask pin"
        }
        lassign $pin column key
        set name column$column
    } elseif {$name eq "launch"} {
        set pin [tile_pin $inst]
        if {$pin eq ""} {
            incr unsliced
            continue
        }
        lassign $pin column key
        set name column$column
        dict set launch_key [$inst getName] $key
    } elseif {[string match column* $name] && $rank == 1} {
        lappend stages [list $name $rank $inst]
        continue
    } elseif {$name eq "collector"} {
        set key [expr {[collector_bit [$inst getName]] + 1}]
    }
    if {$key < 0} {
        incr unsliced
        set key 0
    }
    dict lappend members $name [list $rank $key [$inst getName] $inst]
}
foreach stage $stages {
    lassign $stage name rank inst
    set load [launch_load $inst]
    if {$load ne "" && [dict exists $launch_key $load] && [dict get $launch_key $load] >= 0} {
        set key [dict get $launch_key $load]
    } else {
        incr unsliced
        set key 0
    }
    dict lappend members $name [list $rank $key [$inst getName] $inst]
}

# ----------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------
set west_end  [expr {[$die xMin] + [um 1.08]}]
set rectangles [dict create \
    front_end [list $west_end $strip_bottom [expr {$west_end + [um $place_front_end_width]}] [expr {$band_bottom - [um 0.54]}]] \
    collector [list [expr {$centre + [um $place_collector_offset] - [um $place_collector_width] / 2}] $strip_bottom \
                    [expr {$centre + [um $place_collector_offset] + [um $place_collector_width] / 2}] [expr {$band_bottom - [um 0.54]}]]]
for {set column 0} {$column < $tile_columns} {incr column} {
    set box [[$block findInst u_tile_r0_c$column] getBBox]
    dict set rectangles column$column [list [expr {[$box xMin] + [um 0.54]}] $band_bottom \
                                            [expr {[$box xMax] - [um 0.54]}] $strip_top]
}

# ----------------------------------------------------------------------
# Pre-placement
# ----------------------------------------------------------------------
# Rows from south to north with the same spacing in every row, each rank
# starting on a row of its own. A rank ordered by name fills its rows
# from west to east. A rank ordered by pin x fills its columns from south
# to north, so registers of one bit position stack above each other and
# the columns run west to east with the pins. Each such column steps a
# quarter pitch east from row to row, over four rows: columns one
# register wide packed the collector's 4 um bins to 0.56 to 0.67 of
# their area and led its M2 overflow (run D12), and the trial route of
# the placed top fell from 789 overflows to 58 with the step (run P13).
set report [open $build/reports/regions.txt w]
puts $report [format "%-10s %9s %12s %10s %8s" group registers "rectangle um" "area um2" "fill %"]
dict for {group box} $rectangles {
    if {![dict exists $members $group]} { error "regions: no register matches the $group group" }
    set ordered [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -dictionary [dict get $members $group]]]]
    set ranks   [lsort -unique -integer [lmap entry $ordered {lindex $entry 0}]]
    lassign $box x1 y1 x2 y2
    set first_row [expr {($y1 + $row_height - 1) / $row_height}]
    set rows      [expr {($y2 - $first_row * $row_height) / $row_height - [llength $ranks] + 1}]
    set per_row   [expr {([llength $ordered] + $rows - 1) / $rows}]
    set pitch     [expr {($x2 - $x1) / $per_row}]

    set register_area 0
    set row_base $first_row
    foreach rank $ranks {
        set entries   [lsearch -all -inline -index 0 -integer $ordered $rank]
        set rank_rows [expr {([llength $entries] + $per_row - 1) / $per_row}]
        set by_pin    [expr {[lindex $entries end 1] > 0}]
        set index 0
        foreach entry $entries {
            set inst   [lindex $entry 3]
            set master [$inst getMaster]
            if {$by_pin} {
                set row [expr {$row_base + $index % $rank_rows}]
                set x   [expr {$x1 + ($index / $rank_rows) * $pitch + ($row % 4) * $pitch / 4}]
            } else {
                set row [expr {$row_base + $index / $per_row}]
                set x   [expr {$x1 + ($index % $per_row) * $pitch}]
            }
            set x [expr {($x / $site_width) * $site_width}]
            set y [expr {$row * $row_height}]
            if {![dict exists $row_orient $y]} { error "regions: no row at y [expr {$y / double($dbu)}] for $group" }
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr register_area [expr {[$master getWidth] * [$master getHeight]}]
            incr index
        }
        incr row_base $rank_rows
    }

    set area [expr {($x2 - $x1) * ($y2 - $y1) / double($dbu * $dbu)}]
    puts $report [format "%-10s %9d %5.1f x %4.1f %10.1f %8.1f" $group [llength $ordered] \
                      [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] $area \
                      [expr {100.0 * $register_area / double($dbu * $dbu) / $area}]]
}
puts $report "launch and stage registers without a tile pin or launch register within two cells: $unsliced"
close $report
puts [exec cat $build/reports/regions.txt]
