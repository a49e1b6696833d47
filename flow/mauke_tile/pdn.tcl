# ----------------------------------------------------------------------
# pdn.tcl
# Tile grid: M1/M2 rails, M5 and M6 straps
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the tile's supply pins, joined from M7 at the top.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid tile -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset $pdn_m6_offset

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
