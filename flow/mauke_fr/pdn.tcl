# ----------------------------------------------------------------------
# pdn.tcl
# Top power grid: rails, M7 straps, M8 and M9 mesh
# ----------------------------------------------------------------------
# Sourced by the power grid stage, which runs pdngen after it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------
# Under each bump column one M9 strap of each net runs, both inside the
# pad, so every bump lands on a strap of its own net.
source flow/mauke_fr/bumps.tcl
set m9_spacing [expr {$pdn_bump_pad / 2 - 2 * $pdn_m9_width}]
set m9_offset  [expr {[lindex [bump_sites] 0 1] - ($m9_spacing / 2 + $pdn_m9_width)}]
while {$m9_offset - $pdn_m9_pitch > 0} { set m9_offset [expr {$m9_offset - $pdn_m9_pitch}] }

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------
# Cells in the strip, the channels and the north margin get M1 and M2
# rails. The rails reach M7 through via stacks, so no strap is spent on
# M4 and M6, which carry the strip's horizontal buses.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $pdn_m7_width -pitch $pdn_m7_pitch \
    -spacing [expr {$pdn_m7_pitch / 2 - $pdn_m7_width}] -offset $pdn_m7_offset
add_pdn_stripe -grid top -layer M8 -width $pdn_m8_width -pitch $pdn_m8_pitch \
    -spacing [expr {$pdn_m8_pitch / 2 - $pdn_m8_width}] -offset $pdn_m8_offset
add_pdn_stripe -grid top -layer M9 -width $pdn_m9_width -pitch $pdn_m9_pitch \
    -spacing $m9_spacing -offset $m9_offset

# V6 and V7 need 45 nm between cuts and V8 57 nm, wider than pdngen's
# default arrays, hence the cut pitches. The rail stacks take the V6
# pitch on every cut layer, since a stack has one pitch, and the lower
# cuts only become fewer (run D12 found 43,045 V6 cuts 34 nm apart
# there).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------
# The tiles' supply pins are their M6 straps. M7 straps cross every tile
# and join those pins to the M8 mesh. Each column gets its own grid, with
# the straps in line with those of the strip and channels.
for {set column 0} {$column < $tile_columns} {incr column} {
    set tiles {}
    for {set row 0} {$row < $tile_rows} {incr row} { lappend tiles u_tile_r${row}_c$column }
    set tile_x [expr {[lindex [[$block findInst [lindex $tiles 0]] getLocation] 0] / double($dbu)}]
    set offset [expr {fmod($pdn_m7_offset - $tile_x + 10 * $pdn_m7_pitch, $pdn_m7_pitch)}]

    define_pdn_grid -name tile_c$column -voltage_domains CORE -macro -instances $tiles \
        -halo [list $pdn_tile_halo $pdn_tile_halo $pdn_tile_halo $pdn_tile_halo] -grid_over_boundary
    add_pdn_stripe -grid tile_c$column -layer M7 -width $pdn_m7_width -pitch $pdn_m7_pitch \
        -spacing [expr {$pdn_m7_pitch / 2 - $pdn_m7_width}] -offset [format %.3f $offset]
    add_pdn_connect -grid tile_c$column -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid tile_c$column -layers {M7 M8} -cut_pitch 0.078
}

