.. ----------------------------------------------------------------------
.. r02-top-first-pass.rst
.. The top's first pass to GDS (R02), the spread strip placement (P11, C13,
.. G11), the tree's net names (C14) and the tile on the new scripts (T13)
.. ----------------------------------------------------------------------

==========================================================
Run R02: the top's first pass through detailed route to GDS
==========================================================

Why
===

The first full pass is to take both levels to GDS and through sign-off,
however dirty the result. The top's detailed route of G09's database
(run R01) fell from 63,405 violations to 13,831 in seven iterations of 12
to 14 minutes on eight threads and was ended by the end of its session;
G09 passes 2,369 global route overflows on, so no clean route can come of
it. R02 therefore routes for a fixed number of iterations and takes what
is left on to the change stage, the final stage and sign-off, where it is
counted.

Change (commit ``071ea84``)
===========================

- ``flow/common/detail_route.tcl`` takes a level's ``route_antennas_to_eco``
  (default 0); ``flow/common/eco.tcl`` takes ``eco_violations_to_move``,
  ``eco_violations_to_final``, ``eco_antennas_to_final`` (default 0) and
  ``eco_setup_max_iterations`` / ``eco_hold_max_iterations`` (unset by
  default). With the defaults the tile's stages do what they did (run T13
  below).
- ``flow/mauke_fr/config.tcl``, section Detailed routing: the route stops
  after ``route_end_iteration`` 8 (iterations 0 to 8), passes up to 100,000
  violations on; the change stage moves no cell when there are more than
  1,000, routes for ``eco_end_iteration`` 3 and passes up to 100,000 on;
  its repairs are bounded at 300 (which, as at global route, does not
  bound what the log prints).

R02 ran in the worktree of branch ``pass1``, commit ``2c1610e``: commit
``46a4e99`` (the tree of C11 and G09's global route) with ``071ea84``
applied. It does not have ``f7b4e15`` (column alignment registers on
their column's tap, run C12), so the hold misses of review R9 that C12
answers are still in it. ``make ROUTE_THREADS=8 build/mauke_fr/final.odb``
reran only the route, change and final stages (every hash before them was
compared first and unchanged).

Detailed route (``logs/detail_route.log``, eight threads)
=========================================================

=========  ==========
Iteration  Violations
=========  ==========
0          63,405
1          40,412
2          43,041
3          22,112
4          17,449
5          15,376
6          13,831
7          12,786
8          11,978
=========  ==========

The same database and thread count gave R01's figures to the violation,
so the router repeats exactly. (The R01 row written in the last session
gave 15,376 and 13,831 as iterations 4 and 5; they are iterations 5 and 6,
and iteration 4 was 17,449. The row is corrected.) The route took 1 h 55
min (wall clock), 1,451,474 um of wire. Violations by kind after
iteration 8: EOL keep-out 4,886, short 3,600, metal spacing 1,139, cut
spacing table 1,111, end of line spacing 1,002, cut short 172, recheck
67, corner spacing 1; no antenna violation. On its extracted parasitics
(``reports/route_*``, ``scan_en`` free): setup -1,004.4 ps SS, hold
-269.0 ps SS and -215.0 ps FF; core_clk 577.1 ps mean and 739.1 ps latest
at SS.

Change stage (``logs/eco.log``)
===============================

- Setup repair by sizing (``scan_en`` at 0, 5 ps margin): 3,365 failing
  endpoints; worst -979.2 ps to -785.5 ps
  (``u_tile_r0_c3/northbound_in_edge_a[32]``, the launch set's net to
  column 3); 2,800 cells resized (2,297 to a faster threshold voltage),
  118 pin swaps; 2,096 endpoints left.
- Hold repair (``scan_en`` free, 8 ps margin): 2,418 endpoints; 995 hold
  buffers; worst -231.1 ps left at
  ``u_collector.column_align[2].mask_align.row1_delay_q[9]``, the R9
  case that C12 moves onto the column tap.
- No cell moved for the route's violations (11,978, above 1,000); 8,227
  cells new or resized, 16,062 nets routed again.
- Router: 151,085, 68,453 and 60,615 violations after iterations 0 to 2,
  and 33,282 in ``reports/eco_drc.rpt`` after iteration 3. That report
  holds at most 10,000 of a kind, and shorts and EOL keep-outs reached
  10,000 each, so 33,282 is a lower bound. No antenna violation.
- Extracted (``reports/eco_timing.txt``, ``scan_en`` free): setup
  -998.4 ps SS / -492.2 ps FF, hold -224.2 ps SS / -192.1 ps FF.

Rerouting the 16,062 nets that the repair touched, in a strip whose
global route already overflowed, made three times the violations that
the route stage had left. On a database with that many violations the
change stage should size without rerouting the touched nets' whole
wires; that is open.

Final stage (``reports/final_checks.txt``)
==========================================

Router violations 33,282 (as above), antenna violations 0, 62,448 cells
without fill and taps, core area 128,663.3 um2, cell area with taps and
tiles 94,896.4 um2 (73.8%), SLVT share of cells 9.5% (limit 35%). core_clk
at SS: 70.5 ps earliest (the divider on its early tap, review R8),
573.6 ps mean, 736.4 ps latest; axi_clk 536.9 ps mean. The GDS holds the
tile's layout in each of the 16 places.

Net and instance names
======================

The extracted SPEF of R02 drew 1,000 OpenSTA warnings STA-1652 (the
limit), such as ``pin clock_column_tap_1:60 not found``: the top's tree
script named each tree net after the buffer that drives it, and a SPEF
node ``name:N`` of such a net reads as a pin of the instance. Those
parasitics were dropped, so the routed clock figures above are not to be
trusted on the tree's own nets. Sign-off's logic checks stop on the same
netlist: Yosys refuses ``final.v`` ("Cannot add cell ``\clock_axi``
because a signal with the same name was already created"), so equiv,
rtl, structure and crossings fail on R02 without a verdict on the logic.
``scripts/probes/name_clash.tcl`` counts 66 such nets in R02's
``final.odb``. Commit ``06c66fc`` adds ``_net`` to every tree net's name;
the tree stage on it (run C14, P10's placement, four threads) leaves
none. R02 keeps the old names.

==========================================================
Runs P11, C13 and G11: the strip's cells spread (not kept)
==========================================================

``scripts/probes/strip_demand.tcl`` on P10's placement (the one under
C11, C12 and G09) gave the strip's cell utilisation in 25 um bins: 0.43,
0.60, 0.67, 0.58 from x = 0 to 100 um, 0.20 to 0.38 from 100 to 250 um
and 0.02 to 0.10 from 250 to 400 um; the west bins are where G09's M2
overflowed. P11 (branch ``spread``, commit ``48053b1`` on ``071ea84``) set ``place_density``
0.45 (0.62) and ``place_front_end_width`` 140 um (95):

=====  ==========================================================
Run    Result
=====  ==========================================================
P11    peak bin 0.52 (0.67), the east 150 um still 0.02 to 0.12;
       placed WNS -28.6 ps, TNS -213.6 ps (P10: -29.4, -128.8)
C13    tile clk pins 303.2 to 305.8 ps, target 513.3 ps; 2,101
       registers on column taps; 4,234 hold buffers; FF hold
       -83.3 ps after the stage's repair (C12: -55.4)
G11    first route 1,919 overflows (M2 1,040, M4 444, M6 329), against
       1,325 on C12 (G10) and 1,417 on C11 (G08/G09); setup -610.7 ps
       SS, hold -58.5 ps SS / -86.8 ps FF before repair
=====  ==========================================================

The congestion map of G11's first route moved the hot spot from column
0's band to column 1's band, where the wider front end now meets it. G11
was stopped after its first route, which was worse than G10's, and the
change was not taken onto main. The overflow follows
the top edge of the strip, where the column bands and the launch set's
buses rise into the tiles' south pins, rather than the cell density
alone.

=====================================================
Run T13: the tile on the route and change scripts of 071ea84
=====================================================

In a worktree of ``071ea84`` (then ``06c66fc``, which changes only the
top's tree script) with the tile's stages up to global route copied,
``make ROUTE_THREADS=8 views-mauke_tile`` reran the route and change
stages. ``route.odb``, ``eco.odb``, ``final.odb``, ``final.gds`` and the
LEF and all three Liberty views came out byte-identical to T10's (SHA-256
compared); ``route.spef`` differs only in its date line. T11's sign-off
(SIGNOFF PASS) therefore stands for these files.

Sign-off and own checks on R02
==============================

R02's ``build/mauke_fr`` was copied into the main build folder, whose tile
files are T10's (equal to T13's), and run from the repository's root with
commit ``06c66fc``'s ``signoff/``. DRC, LVS and the function and project
groups were not run (the sign-off's notes advise leaving DRC out at a top
until the rest passes; the function checks pass in CI on the frozen RTL).

``signoff run signoff/mauke_fr.toml --only timing`` (out
``build/signoff/mauke_fr_timing``): SIGNOFF FAIL; corners, exceptions,
constrained and sdc pass.

- slack: setup -361.3 ps SS, -218.5 ps TT, -136.1 ps FF in func, from
  ``launch_edge_a_q[34]`` to ``u_tile_r0_c3/northbound_in_edge_a[34]``
  (2,049 of 38,068 endpoints at SS); hold -224.2 ps SS, -204.9 ps TT,
  -192.1 ps FF in both modes, ``u_collector.column_align[2]`` capture to
  row 1 delay registers (review R9, answered by C12); output hold in shift
  down to -55.7 ps FF on ``s_axi_rdata``.
- parasitics: 66 of 78,439 loaded nets without full parasitics, the tree
  nets named as their buffers. This bends the timing above: on the worst
  setup path (``timing/func/SS/setup.rpt``) the capture clock reaches
  ``u_tile_r0_c3/clk`` at 185.5 ps through the H's nets, against 324.7
  to 326.2 ps for every tile clk pin in the tree stage of C11, while the
  launch register's clock, through the strip tap, four wire buffers and
  five delay buffers, comes at 660.1 ps. The data path from
  ``launch_edge_a_q[34]`` to the tile pin takes 810.8 ps through six
  BUFx16f wire buffers (stages of up to 227.6 ps). Setup and hold on R02
  are therefore not the design's figures; they are given as the run
  measured them.
- clocks: core_clk port skew 160.9 ps SS (limit 44.4 ps), 234 of 671 port
  registers over; clock slew 298.4 ps TT at ``block_q[1]`` (limit 60 ps).
- electrical: ``test_mode`` reaches the tiles with 17.0 ns slew (1,389
  pins over at SS). The port's buffer drives all 16 tiles and the strip:
  the flow's ``repair_design`` passes over a net that case analysis holds
  constant, and the functional SDC holds ``test_mode`` at 0. One
  capacitance miss, 60.6 fF at ``column_align[2]...row1_delay_q[66]/QN``.

``--only layout`` (out ``build/signoff/mauke_fr_layout``): placement,
grid and macros pass; antenna N/A (the kit has no antenna rules);
routing fails with 53,546 router violations, 18,823 shorts and 0 opens
of 83,655 signal nets, 1,454,392 um of wire; power and ir end in an error
(Yosys refuses ``final.v``, see above).

``--only logic`` (out ``build/signoff/mauke_fr_logic``): size passes
(38,272 synthesised cells); equiv, rtl, structure and crossings fail on
the same Yosys error.

``check-die`` (run by its command line, ``build/checks/check_die``): all
items pass but the starting utilisation (24.71% of the strip, target
52%): channel widths, pin facing (15,636 pairs), top pins, final
utilisation 37.57% of the strip, SLVT share 9.5% (top) and 0.0% (tile),
no top wire over a tile (2,171,481 signal shapes), routing layers M2 to
M7.

``make flat-timing`` (16 tile netlists with the tile's SPEF, the top's
netlist and SPEF; four runs of 341 to 380 s): every run fails. func SS:
die setup -435.6 ps (top to row 0, ``launch_edge_a_q[3]`` to
``u_tile_r0_c3``, 2,024 of 4,840 endpoints), die hold -224.2 ps, core_clk
insertion 432.0 ps mean and 720.2 ps latest (limit 595 ps), skew 363.2 ps
(limit 100 ps); func FF: setup -182.8 ps, hold -192.1 ps, skew 270.8 ps;
axi_clk 506.9 ps mean at SS (limit 714 ps), skew 13.8 ps. Neighbour paths
between tile rows pass at both corners (hold +50 ps or more), row 0 to
top hold +3.2 ps FF, R5 (``rst_n`` to ``setup_ready``) passes, and the R9
hold paths pass. Each run fails its parasitics item (66 partly
unannotated drivers). The first runs of the script on this top had
stopped that item at an unannotated input port (``s_axi_araddr[0]``),
which the script looked up only as a pin; the script now looks ports up
as well, and ``make flat-timing-selftest`` still fails its bad netlist as
it should.

``--only lvs,gatesim`` (out ``build/signoff/mauke_fr_lvs``): lvs fails
6 of 7 items passing; its shorts item finds 828 shorts traced in the GDS
(VDD to VSS among them, and signal to signal such as
``setup_edge_a[46]`` to ``setup_edge_c[43]``), the router's shorts seen
in the layout; the kit has no LVS deck, so the check traced metal and
vias to the cells' pins and did not look inside the tile. gatesim fails
all 12 items: the final netlist stops in Yosys on the names, and every
one of the 11 bench runs on the synthesised netlist fails from the
random start of seed 3 and from all ones (the zero start and seeds 1
and 2 are not named as failing) with the bench's own error at 5,772 ns,
AXI edge 6: "a valid or ready output high after an AXI reset edge". The
RTL resets those registers synchronously on ``s_axi_aresetn``, and
``axi_clk`` is made inside the top by the divider (``div_q``) and the
test multiplexer; whether the divider's starting phase from a random
start leaves the netlist's AXI edges apart from the bench's was not
found out in this run. This is the first gatesim run on the top's
netlist; it is open.

``make scan-shift-mauke_fr`` (``-o`` on both final databases, so that
make does not rebuild the top): the eight chains trace, 3,756 flops each,
30,048 in all, but Verilator stops on the netlist's wires named as
instances, so the shift is not simulated.

``make ir-sum`` against the layout run: fails, the top's ir check having
ended in an error.

A note on the main build: ``make check-die`` rebuilds its prerequisites,
and in a build whose top is older than the checkout it started the top's
tree stage again; that was stopped at once and the tree stage's hash and
log were restored from R02's build. ``check-die`` was then run by its
command line.

Run G12: global route on C14
============================

The global route stage on C14 (worktree of ``06c66fc``, four threads,
about 1 h 35 min): first route 1,282 overflows; ``repair_design`` 884
buffers on 607 nets; setup repair 133 buffers, 2,425 cells resized,
worst -447.3 ps by its count (``u_collector.aligned_mask[448]``; G09:
-700.2 ps at the launch set's net to column 3); hold repair 140 buffers,
-42.3 ps left; route after repair 2,188 overflows (M2 1,288, M3 78, M4
447, M5 47, M6 282, M7 46); on that route (``scan_en`` free) setup
-638.8 ps SS, hold -18.2 ps SS and -57.5 ps FF; core_clk 590.5 ps mean
and 672.1 ps latest at SS, axi_clk 581.8 ps mean. Its database is the
starting point of the next detailed route; it has not been routed.

The sign-off's verdict lines, the worst setup path of the timing run and
the flat timing runs' failures are copied in
``runs/excerpts/r02-signoff-and-flat-timing.txt``; the routed top's
picture is ``doc/images/mauke_fr_routed.png``.
