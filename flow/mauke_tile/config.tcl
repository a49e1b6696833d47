# ----------------------------------------------------------------------
# config.tcl
# Tile flow settings by stage
# ----------------------------------------------------------------------

set design_name             mauke_tile
set design_sdc              sdc/mauke_tile_func.sdc

# The first threshold voltage gives flops, clock gates and ties.
set design_vt               {RVT LVT}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# ABC maps every path to one delay target and knows nothing of port
# budgets or wires, so the target is the logic share of a register path
# (888.8 ps less clock to QN, setup, uncertainty, derate and wire).
set synth_abc_delay_ps      550

# Logic cones that end on an output port with its own, tighter target:
# the row step has the 320 ps output budget, clock to QN and the route
# across the tile within the period.
set synth_output_cones      {{northbound_out_base 300}}
set synth_blackboxes        {}
set synth_adder_map         +/choices/kogge-stone.v
set synth_dont_use          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set floorplan_utilization   0.52
set floorplan_aspect        1.5
set floorplan_margin        1.08
set floorplan_grid_x        0.432
set floorplan_grid_y        1.08
set floorplan_utilization_tolerance 0.01
set floorplan_keepouts      {}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
set pins_plan               flow/mauke_tile/pins.tcl
set pins_edge_layers        {M3 M5}
set pins_side_layers        {M4}
set pins_track_spacing      2
set pins_length             0.144
set pins_corner_keepout     1.08

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set pdn_rail_width          0.018
set pdn_rail_pitch          0.54
set pdn_m5_width            0.12
set pdn_m5_spacing          0.072
set pdn_m5_pitch            5.4
set pdn_m5_offset           0.300
set pdn_m6_width            0.288
set pdn_m6_spacing          0.096
set pdn_m6_pitch            5.4
set pdn_m6_offset           0.513

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set route_min_layer         M2
set route_max_layer         M6
set place_density           0.70

# Without a fanout limit, slew repair strings the 1,336 scan enable
# loads on one chain of buffers (24 deep, 530 ps).
set place_max_fanout        16
set place_dont_use          {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*}
set place_scan_chains       {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
