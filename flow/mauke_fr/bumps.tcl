# ----------------------------------------------------------------------
# bumps.tcl
# Supply bump sites on M9
# ----------------------------------------------------------------------

# VDD and VSS bumps alternate in a checkerboard at pdn_bump_pitch, centred
# on the die. Returns {net x_um y_um} for each bump, west column first.
proc bump_sites {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set width  [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set pitch  $::pdn_bump_pitch

    set columns [expr {int($width / $pitch)}]
    set rows    [expr {int($height / $pitch)}]
    set x0      [expr {($width - ($columns - 1) * $pitch) / 2}]
    set y0      [expr {($height - ($rows - 1) * $pitch) / 2}]

    set sites {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
            lappend sites [list $net [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
        }
    }
    return $sites
}
