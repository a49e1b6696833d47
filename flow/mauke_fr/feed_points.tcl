# ----------------------------------------------------------------------
# feed_points.tcl
# Bump feed points on the built grid
# ----------------------------------------------------------------------
source flow/common/flow.tcl
flow_read_kit
read_db $build/pdn.odb
source flow/mauke_fr/bumps.tcl

# Every bump must sit on an M9 strap of its own net. Feed points are taken
# at three heights along that strap under the pad.
proc strap_under {net_name x y half_pad} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {abs($centre - $x) > $half_pad} continue
            if {$y * $dbu < [$box yMin] || $y * $dbu > [$box yMax]} continue
            return $centre
        }
    }
    return ""
}

set report [open $build/reports/bumps.txt w]
puts $report "# net layer x_um y_um"
foreach bump [bump_sites] {
    lassign $bump net x y
    set strap_x [strap_under $net $x $y [expr {$pdn_bump_pad / 2}]]
    if {$strap_x eq ""} { error "feed points: no $net strap on M9 under the bump at ($x, $y)" }
    foreach dy [list [expr {-$pdn_bump_pad / 3}] 0 [expr {$pdn_bump_pad / 3}]] {
        puts $report [format "%s M9 %.3f %.3f" $net $strap_x [expr {$y + $dy}]]
    }
}
close $report
puts "Feed points: [llength [bump_sites]] bumps at $pdn_bump_pitch um in $build/reports/bumps.txt"
