# ----------------------------------------------------------------------
# config.tcl
# Top flow settings by stage
# ----------------------------------------------------------------------
# Lengths in um, times in ps.

set design_name             mauke_fr
set design_sdc              sdc/mauke_fr_func.sdc

# The first threshold voltage gives flops, clock gates and ties. SLVT
# is left to timing repair, which swaps it in on failing paths only, so
# that the share stays under the specification's 35%. Synthesis maps to
# RVT and LVT.
set design_vt               {RVT LVT SLVT}

# The hardened tile, placed 16 times
set tile_master             mauke_tile
set tile_rows               4
set tile_columns            4
set design_macro_lefs       [list build/mauke_fr/tile_views/mauke_tile.lef]
set design_macro_libs       [list build/mauke_fr/tile_views/mauke_tile_ss.lib]
set design_macro_fast_libs  [list build/mauke_fr/tile_views/mauke_tile_ff.lib]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# ABC maps every path to one delay target: the logic share of a register
# path (888.8 ps less clock to QN, setup, uncertainty, derate and wire).
# Every top output leaves a register, so no cone needs its own target.
set synth_abc_delay_ps      550
set synth_output_cones      {}
# Each column's base adder (a carry-save level and a 42-bit add between
# registers under the column) gets a tighter target. Against the global one
# ABC left it 16 levels deep, and it missed setup by 102.9 ps at placement.
# The cone is found from the launch base register, which holds the
# complement and is named after it. The sample increments' multiplier
# (Booth partial products and the final add from the transfer register)
# gets the same target: at the global one it was left 24 cells deep and
# missed setup by 141.5 ps at placement (run P37).
set synth_register_cones    {{u_column_launch_c*.launch_base_complement_q* 450}
                             {u_sample_increments.increment_complement_q* 450}}
set synth_adder_map         +/choices/kogge-stone.v
set synth_blackboxes        {mauke_tile}
set synth_dont_use          {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The strip height comes from the global route of the top. The outline's
# 32.40 um overflowed on every layer with either design (runs O01, O02).
# With each column's alignment chain under its pins, the trial route left
# 2,401 overflows at 43.20 um, 408 at 47.52 um and 8 at 51.84 um (runs
# O08, O07, O09). The tree and global route stages at 47.52 um overflowed
# at the front end and column 0 (run G19). With the retimed feed the tree
# and global route stages at 51.84 um overflowed 5,251 and 7,410 times in
# their first global route (runs P21, P22), horizontally on M2, M4 and M6
# beside column 0's band (x 30 to 87 um), where the bands stood at 80 to
# 88% of cell area; the strip is 8.64 um taller and each band 6 um taller.
set floorplan_strip_height  60.48
set floorplan_west_channel  10.0
set floorplan_row_channel   4.0
set floorplan_north_margin  4.0
set strip_route_iterations  10

# The stage's stock outline is replaced by the array's own, so these
# only size that first outline.
set floorplan_utilization   0.52
set floorplan_aspect        1.3
set floorplan_margin        0.54
set floorplan_grid_x        0.432
set floorplan_grid_y        2.16
set floorplan_keepouts      {}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
set pins_plan               flow/mauke_fr/pins.tcl
set pins_west_layers        {M4 M6}
set pins_south_layers       {M5 M7}
set pins_track_spacing      2
set pins_length             0.4
set pins_corner_keepout     1.08
set pins_south_span         64.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set pdn_rail_width          0.018
set pdn_rail_pitch          0.54
set pdn_m7_width            0.544
set pdn_m7_pitch            10.8
set pdn_m7_offset           1.0
set pdn_m8_width            1.6
set pdn_m8_pitch            25.0
set pdn_m8_offset           2.0
set pdn_m9_width            1.6
set pdn_m9_pitch            25.0
set pdn_tile_halo           0.54

# Bumps on M9: a checkerboard of VDD and VSS at this pitch, centred on the
# die, each with a 16 um pad.
set pdn_bump_pitch          50.0
set pdn_bump_pad            16.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set route_min_layer         M2
set route_max_layer         M7
# Capacity kept back on each layer, as on the tile, which routed clean
# with them. M2 serves the cells' pins.
set route_adjustments       {M2 0.25   M3 0.15   M4 0.15   M5 0.15   M6 0.15   M7 0.15}
# The column bands' registers alone fill 67% of their area, and global
# placement at 0.62 did not converge (run O02: overflow 0.83 after 5,000
# iterations); at 0.78 it converged after 406, but filled the strip's
# first 100 um to 67 to 80% after the tree stage, where the stage's first
# global route overflowed 16,432 times (run C18).
set place_density           0.72

# Without a fanout limit, slew repair strings the scan enable's 7,000
# loads on long chains of buffers.
set place_max_fanout        16

# Setup is repaired and reported with scan_en at 0, as sign-off's func
# mode holds it; shift has 10 ns. With scan_en free, the scan links from
# row 3 to the last chain flops beside the scan_out pins (about 250 um)
# led the repair, and the placed top on routed tile views stayed at
# -142.7 ps; repaired with scan_en at 0 it reached -6.2 ps.
set place_setup_case        {scan_en 0}
set place_dont_use          {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*}

# Wirelength-driven global placement. The timing-driven mode aborts in
# OpenSTA (RequiredCmp::requiredsSave, signal 6) on this netlist with the
# tile models, and the routability-driven mode diverges, because its
# congestion estimate counts every gcell under a tile as overflowed.
set place_global_modes      {}

# The top's flops head the eight chains ahead of the tiles. Those chains
# end on tile pins rather than ports, so scan_chains.tcl threads them in
# place of the stage's own stitching, which is given no chain here.
set place_scan_chains       {}
set place_scan_script       flow/mauke_fr/scan_chains.tcl

# Strip register groups, pre-placed by regions.tcl in the pins stage:
# the front end at the west end below column 0's band, each column's
# launch, stage and mask alignment registers in the band at the top of
# the strip under that column, and the skid, compaction buffer and output
# register at the centre below the bands. Hard regions for the same
# groups did not converge in global placement (overflow rising from 0.57
# to 0.72 over 1,500 iterations). A band's registers fill 67% of it.
set place_strip_guides      1
# ABC's buffer chains are put in parallel before global placement
# (global_place.tcl).
set place_flatten_buffer_chains 1
# The front end's registers stood in a region 100 um wide, and its logic
# filled the strip's first 100 um to 62 to 76% of cell area while the
# east 120 um held 17 to 28% (run P19's placement); that end held 93% of
# the global route's overflow (P14). The front end's region is 170 um
# wide, and the collector's 70 um east of the die's centre.
set place_front_end_width   170.0
set place_column_band       20.0
set place_collector_width   185.0
set place_collector_offset  70.0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Scan shift, and the functional constraints at the fast corner alone,
# join the functional mode for the hold repairs of the tree, global route
# and change stages (backend.tcl, backend_modes_begin). The second is the
# one view in which axi_clk's latency at the fast corner is right (see
# hold_skip_clock_pairs).
set backend_modes {
  shift     {sdc/mauke_fr_shift.sdc}  {shift_slow slow  shift_fast fast}
  func_fast {sdc/mauke_fr_func.sdc}   {func_fast fast}
}
# Every clock gate's SE is test_mode, which shift holds high, and OpenSTA
# passes no rising edge through an ICG with SE at 1. The flow's shift mode
# sets test_mode on the test multiplexer's select pins instead (the AO22
# of flow/common/clock_cells.v: A2 the select, B2 its inverse).
set backend_mode_cases {
  shift {test_mode {u_clock_mux/A2 1  u_clock_mux/B2 0}}
}

# The top builds its own tree (clock_tree.tcl): an H across the strip
# top to a root per column, an H-tree per column in its west channel to
# the tiles' clk pins, a register tap per column for the base and
# alignment registers (review R9), a strip tap for all other registers
# and an early tap for the divider and the test multiplexer (review R8).
set cts_tree_script         flow/mauke_fr/clock_tree.tcl
set cts_early_tap_divider   div_q*
set cts_early_tap_mux       u_clock_mux*
# Buffers on the divider's data loads (clock_tree.tcl): axi_phase missed
# hold by 142.1 ps at the fast corner (probe H15), and a BUFx2 gives 11 to
# 14 ps there, so 14 of them leave about 30 ps.
set cts_divider_data_buffers 14
# Distance of the column register taps below the array's south edge
set cts_strip_top_inset     2.7
# The H's horizontal nets (clock, stall, rst_n) run in the row channel
# above this row. On the strip top the global route's rip-up rounds took
# them around the strip's congested centre: clock_strip_h about 759 um
# for a 200 um span, one clock stage 379.2 ps, hold -442.9 ps against
# -31.1 ps on a route without rounds (probes H01 to H07).
set cts_h_row_channel       0
# The tile's mean register insertion at the slow corner (run T08,
# build/mauke_tile/reports/final_clocks.txt: 210.1 ps): the top's
# registers are delayed to the tiles' clk pin arrival plus this.
set cts_tile_insertion      210.1
# Delay buffers ahead of each register group's gate or tap buffer. The
# first pass assumes the longer stage delay, so that no group overshoots.
set cts_pad_buffer          BUFx2
set cts_pad_vt              RVT
set cts_pad_stage_delay     28.0
set cts_pad_passes          3
# Registers that belong to one column by name, whatever their links to
# the tiles (review R9: each column's alignment registers on that
# column's tap). The alignment delay registers have no link to a tile,
# so their gate copies stayed on the strip tap, whose repair-buffered net
# clocked column 3's row1_delay_q registers 156 ps after the fast
# corner's mean (run G09: 119.9 and 118.6 ps of wire on two stages).
# The database keeps the brackets of instance names escaped.
set cts_column_register_patterns {{^u_collector\.column_align\\?\[([0-9]+)\\?\]\.} {^u_column_launch_c([0-9]+)\.}}
# Cells tried, as cell and threshold voltage pairs, ahead of the column
# roots that the H reaches early (clock_tree.tcl keeps the best match)
set cts_column_pad_cells    {BUFx2 RVT  BUFx2 LVT  BUFx3 LVT  BUFx4f LVT  BUFx12f LVT}
# Registers a clock gate may clock. A larger gate is copied, and its
# registers split among the copies by region, so that the tree below each
# is shallow and the gate's clock comes late enough for its enable.
set cts_gate_max_sinks      128
# The collector's gates take their enables from quad_ready and the
# buffer's slot count late in the cycle; the skid gate's enable missed
# setup by 42.8 ps with 111 registers a copy (run C06), so their copies
# take fewer registers and shallower trees. The skid's enable comes from
# registers only, so its gate takes the common limit. The last matching
# pattern counts.
set cts_gate_max_sinks_by_name {u_collector.* 40  u_collector.skid.* 128}
# Directly clocked registers (no gate) a buffer of the strip may clock;
# they are split by region, as the gates are.
set cts_direct_max_sinks    20
# Buffer of the H whose output feeds the strip tap (clock_tree.tcl): the
# H's first buffer, which drives both arms. On the west arm (run P31) the
# front end shared more of column 0's path, but the strip's latest gated
# group reached 598.0 ps and the die's registers spread over 106.4 ps on
# the global route (SS, late derate); from the first buffer 92.9 ps
# (run P32).
set cts_strip_tap_source    clock_strip_h
# Tile inputs that get the same kind of tree as the clock. Both modes
# hold test_mode by case analysis, so repair passes over it, and on run
# D12 it reached the tiles with up to 1.45 ns of slew.
set cts_tile_data_trees     {stall rst_n test_mode}
# Registers clocked ahead of the target, by the lead given (useful skew).
# The stall register drives the tiles' stall pins through its tree and
# the top's clock gates; at the target its paths to the tiles had 28.2 ps
# and to the gates 11.9 ps on placement parasitics, and the global route
# took 55 ps more on the tiles' path (run C07, func, SS), while its own
# input had 127.4 ps. The register is also a port register, whose
# clock sign-off holds within 44.4 ps of the port registers' mean; with
# a 60 ps lead it stood 102.8 ps early on the routed top (run D12), so
# the lead is 30 ps and the stall tree's repair takes the rest.
set cts_early_registers     {stall$_SDFF_PN0_ 30}
# Hold repair may use the kit's hold buffers, which have 2.5 times a
# BUFx2's delay at the fast corner (35 ps against 14 ps at light load)
# for 1.4 times its area; every other repair keeps them out. The tree and
# global route stages of run P29 put in 3,053 BUFx2 for hold, 775 of them
# in chains of two or three, mostly on the links from the front end's
# complement registers into column 0; 458 of them stood in 20 x 26 um of
# column 0's band (x 70 to 90 um, y 32.4 to 58.3 um), which cells filled
# to 93%, where the router's violations gathered (probe R06).
set repair_hold_cells       {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set repair_hold_vt          RVT
# Rip-up rounds of the global routes on which the tree stage balances
# its register groups again (clock_tree.tcl, the last section)
set cts_balance_route_iterations 10
# Correction rounds of that balance, each on a global route of its own
set cts_balance_rounds      2
# Those routes assign layers by resistance, as the global route stage's
# do. Without it, P33's tree stage database read 118.6 ps of skew on its
# top registers (527.7 to 646.3 ps) and with it 82.5 ps (466.7 to
# 549.2 ps), and the tiles' clk pins 40 ps earlier (probe C22a).
set cts_balance_resistance_aware 1
# The stage's repair runs on a global route's parasitics, as the balance.
# There its setup repair found 2,948 endpoints and was still at -232 ps
# after 4,000 iterations and 40 minutes (run C21), and its iteration bound
# did not stop it (P16: 1,255 iterations past a bound of 300). The global
# route stage repairs setup on a route of its own, so this stage repairs
# hold only.
set cts_repair_on_global_route 1
set cts_repair_setup        0
# Hold from core_clk to its divided axi_clk is left out of the func mode's
# repairs and repaired in the func_fast mode. With both corners in one
# mode, axi_clk gets the slow corner's latency up to the divider at the
# fast corner too: on P19's tree the fast corner's hold paths into the AXI
# registers read axi_clk at 464.8 ps where its registers' own arrivals
# were 273 to 281 ps. On P21's tree (probe H15, global route) three scan
# paths into the AXI registers missed hold by 103 to 125 ps with both
# corners loaded and none with the fast corner alone; from axi_clk to
# core_clk both sessions found the same endpoints, the two-corner one up
# to 5 ps worse, so that direction stays in the func mode's repairs.
set hold_skip_clock_pairs   {core_clk axi_clk}
set cts_setup_max_iterations 300
set cts_hold_max_iterations  300
# Bin of clock arrivals in which scan_order.tcl threads each chain's top
# flops, latest bin first: under the scan flop's clock to output at the
# fast corner less hold time, hold uncertainty and repair margin.
set cts_scan_order_bin      10.0
# Scenes whose fast-corner arrivals order the chains, one for each mode
set cts_scan_order_scenes   {func_fast shift_fast}
# Scenes in which the AXI registers' arrivals set the test clock delay
# ahead of the multiplexer (clock_tree.tcl): func and shift at the slow
# corner, which size it, then both at the fast corner
set cts_test_clock_scenes   {slow shift_slow func_fast shift_fast}

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------
# Both routes of the stage ended without overflow at the 75.60 um strip
# (run G18), so any overflow now stops the stage (review R7).
set global_route_overflow_limit 0
# The stage repairs on its route's parasitics kept as SPEF, so that only
# the nets that the repair changes are estimated again (P14's setup repair
# on the route itself passed 2,500 iterations).
set global_route_repair_parasitics global_route_spef
# The first trial route (run S01) spent 5 to 7 minutes a round in the
# front-end and collector clusters and was stopped at round 27 of 30;
# the trials since (S02 to S09) ran ten rounds.
set global_route_iterations 10
# The stage's last route used all ten rounds and left 288 overflows at
# the 56.16 um strip (run P26), so it gets 30.
set global_route_final_iterations 30
# Repair at global route put 921 wire buffers on the Steiner trees of
# long nets, 13 of them over tiles and out of the legaliser's default reach
# (500 sites, 100 rows), which stopped the stage (run G02, DPL-0036).
set route_max_displacement  {120 120}
# Hold repair on global route parasitics took about 3 s an iteration at
# the top and had not ended after 2,200 iterations (115 minutes, run G03);
# it stops after this many, and what is left goes on to the change stage.
set global_route_hold_max_iterations 300
# Setup repair on global route parasitics ran about 1,700 iterations in
# 20 minutes on C09 (run G06) and 1,500 in 45 minutes on C08 (G05), with
# its worst endpoint unchanged from iteration 13 on (a launch net to
# column 3), and had not ended; it stops after this many, and the change
# stage repairs what is left by sizing.
set global_route_setup_max_iterations 600
# The launch set's nets to columns 2 and 3 took their long horizontal runs
# on M2 and M3 (run RL01: 97 um of M2 and 142 um of M3 on the first of
# them), at 46 and 36 ohm/um against 20 on M4 and 12 on M6. With the
# router's layer assignment by resistance for the nets of least slack, the
# stage's route of RL01's tree ended at a func TNS of -7.9 ns against
# -17.1 ns, and the latest core_clk register at 559.3 ps against 596.0 ps
# (run G16).
set global_route_resistance_aware 1

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
# The global route passes its overflow on (2,369 after repair in run
# G09), and the router took G09's database from 63,405 violations after
# iteration 0 to 13,831 after iteration 5, at 12 to 14 minutes an
# iteration on eight threads (run R01, stopped by the end of its session).
# The first full passes of the top were to reach GDS and sign-off however
# dirty, so the route stopped after eight iterations (run D12: 58,969
# violations after iteration 0, 9,437 after iteration 8, still falling
# by about a tenth an iteration). It now runs up to twenty, and every
# violation left, antenna ones included, goes on to the change stage and
# to sign-off, where it is counted, rather than stopping the flow here.
set route_end_iteration     20
set route_violations_to_eco 100000
set route_antennas_to_eco   100000

# ----------------------------------------------------------------------
# Change stage
# ----------------------------------------------------------------------
# Only the change stage reads this section, so that its settings leave
# the route stage's hash alone.
#
# The route stage leaves a few hundred violations (478 in run R04). The
# tile's way with them, moving the cells beside each and routing again
# every net of a moved or resized cell, sent the top's router back to
# 65,844 violations after its iteration 0 (run D13: 451 cells moved, 493
# resized, 468 of them by threshold voltage alone, 3,678 nets routed
# again). The top moves no cell, and a cell whose new master draws the
# same pins keeps its wires (eco.tcl, eco_master_key): on R04 with 586
# hold buffers, 24,970 violations after iteration 0 and 10,640 after
# iteration 1 (run E01). The strip's routing is full, and each net routed
# again into it costs violations there: R04 read back alone had 169 after
# 30% of iteration 0 (probe H09), the repairs of setup and hold alone (25
# cells sized up, 26 pin swaps, 136 hold buffers) gave 15,841 after
# iteration 0 (probe H11), nearly all in the strip at the front end and
# the collector, and test_mode's repair alone 761 after half of it (probe
# H10). Setup repair by threshold voltage alone keeps every wire, but
# leaves column 3's alignment gate enables at -109.7 ps against -49.7 ps
# with sizing (probe H12), so sizing stays.
set eco_violations_to_move  0
# On R04 the router stopped on DRT-1231 as it began iteration 4, for
# u_collector.aligned_mask[205]'s D pin (D13, E02), and after that stop
# the stage begins its route again from iteration 0 on the first call's
# partial state (E02: 7,669 after iteration 10). On the route of release
# run RL03 it did not stop: 2,090 violations after iteration 3, where
# RL03's stage ended, and 694 after iteration 10, 19 minutes later (run
# E03). The stage runs up to ten, and passes what is left to sign-off.
set eco_end_iteration       10
set eco_violations_to_final 100000
set eco_antennas_to_final   100000
# Hold repair on R04 at the default margin of 8 ps put in 586 buffers,
# the last 437 of them (its iterations 120 to 590) with no change in its
# worst slack or TNS; at no margin it put in 136, for 111 endpoints
# (probe H08). Each new buffer's nets are routed into a finished route,
# so the top repairs hold to 0 ps.
set eco_hold_margin          0
# A hold buffer that misses setup becomes a BUFx2 where its output keeps
# this much hold slack without any buffer (eco_hold_buffers.tcl).
set eco_hold_swap_cell       BUFx2
set eco_hold_swap_guard      5
# Sizing repair on the routed database, bounded as at global route.
set eco_setup_max_iterations 300
set eco_hold_max_iterations  300

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------
# The tile's own layout goes into the top's GDS in place of its abstract.
set design_macro_gds        [list build/mauke_tile/final.gds]
