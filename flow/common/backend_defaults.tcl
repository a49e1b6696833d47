# ----------------------------------------------------------------------
# backend_defaults.tcl
# Back-end settings unless the level sets them
# ----------------------------------------------------------------------
# Lengths in um, times in ps. The level's config.tcl is read first, so
# every value here gives way to one set there.

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while the tree is
# routed on M4 to M6 and M5 has 19, so clock nets are estimated as M5.
if {![info exists cts_wire_layer]} {
  set cts_wire_layer        M5
}
if {![info exists cts_buffer]} {
  set cts_buffer            BUFx12f
}

# Clock buffers in LVT take about a fifth off the insertion delay, for
# the leakage of some sixty cells.
if {![info exists cts_vt]} {
  set cts_vt                LVT
}

# Sinks per leaf buffer, at the flow's fanout limit (place_max_fanout),
# which the leaves broke at 28 without it. The builder adds a dummy load
# to some leaves to balance them, so those carry one load more. With 15
# sinks a leaf, skew at the slow corner rose from 16 to 35 ps.
if {![info exists cts_cluster_size]} {
  if {[info exists place_max_fanout]} {
    set cts_cluster_size    $place_max_fanout
  } else {
    set cts_cluster_size    20
  }
}
if {![info exists cts_route_min_layer]} {
  set cts_route_min_layer   M4
}

# Half-perimeter of a flop's Q net, in um, from which its inverter is
# INVx3 (INVx2 from half of it). An INVx1 on 28 um of wire took 76 ps
# with 149 ps of slew at the slow corner.
if {![info exists cts_long_q_net]} {
  set cts_long_q_net        20
}

# Flat timing of a hierarchy read hold inside a block 4 to 6 ps worse
# than the block alone, so hold is repaired with this much in hand.
if {![info exists repair_hold_margin]} {
  set repair_hold_margin    6
}
if {![info exists repair_setup_margin]} {
  set repair_setup_margin   10
}

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------
# Capacity kept back on each layer, as layer and fraction pairs. With
# the platform's 0.25 on every layer the tile overflowed only in the
# band of input registers, input and hold buffers along the south edge
# (82% of its rows filled), mostly on the vertical layers. M2 keeps 0.25
# for pin access, and M3 to M6 give up less.
if {![info exists route_adjustments]} {
  set route_adjustments     {M2 0.25   M3 0.15   M4 0.15   M5 0.15   M6 0.15}
}

# Against the extracted route, the tile's worst register paths read up
# to 45 ps slower than on global route parasitics (capture clocks came
# out earlier, QN inverters saw more wire), so setup is repaired with
# that much in hand. Hold keeps the tree stage's margin: at 12 ps, 880
# hold buffers went into the band of input registers at the south edge
# and the global route overflowed. The change stage repairs the rest.
if {![info exists route_repair_setup_margin]} {
  set route_repair_setup_margin 45
}
if {![info exists route_repair_hold_margin]} {
  set route_repair_hold_margin  $repair_hold_margin
}

# Total global route overflow that the stage passes on to detailed
# routing. None on a level that does not set its own limit.
if {![info exists global_route_overflow_limit]} {
  set global_route_overflow_limit 0
}

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
# The tile's rebuild held one short from iteration 21 on, so the route
# stops at 40 and hands at most this many violations to the change stage.
if {![info exists route_end_iteration]} {
  set route_end_iteration      40
}
if {![info exists route_violations_to_eco]} {
  set route_violations_to_eco  10
}

# ----------------------------------------------------------------------
# Engineering change on the routed database
# ----------------------------------------------------------------------
# Extracted parasitics leave only the flat timing of the level above to
# allow for, which read hold 4 to 6 ps worse than the block alone.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin      5
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin       8
}
# A cell whose pin lies within this reach (um) of a violation left by the
# route stage moves east by the shift (um), ten sites.
if {![info exists eco_violation_reach]} {
  set eco_violation_reach   0.5
}
if {![info exists eco_violation_shift]} {
  set eco_violation_shift   0.54
}
if {![info exists eco_end_iteration]} {
  set eco_end_iteration     64
}

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------
# Decap first, largest first, then plain fillers for the gaps left.
if {![info exists finish_fill_cells]} {
  set finish_fill_cells     {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
}
if {![info exists finish_rcx_rules]} {
  set finish_rcx_rules      $kit_dir/rcx_patterns.rules
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
if {![info exists views_corners]} {
  set views_corners         {SS TT FF}
}
