.. ----------------------------------------------------------------------
.. d12-top-second-pass.rst
.. The top's second pass to GDS (D12) and the collector trial (P12)
.. ----------------------------------------------------------------------

=======================================================
Run D12: the top's second pass, from G12 to GDS
=======================================================

Why
===

R02, the first pass, was routed from the tree of C11 and bent by the tree
nets' names (its clock nets lost their parasitics, and Yosys refused its
netlist). G12 is the global route of C14, whose tree nets carry names of
their own and whose column alignment registers sit on their column's
tap (review R9). D12 takes G12 through the route, change and final
stages with R02's route settings, so that every sign-off check can read
the top.

Changes (commits ``0052a7f``, ``26cb2ae``)
==========================================

- The change stage reran every net whose pins changed master; on R02 that
  was 16,062 nets, and the router's three iterations tripled the route
  stage's violations. When the route stage passes on more violations
  than ``eco_violations_to_move`` (the top's case), a net now keeps its
  wires if its pins kept their shapes. A master's shape is its outline,
  its pins and its obstructions on routing and cut layers; the implant
  layers are left out, since each threshold voltage draws its own
  (``26cb2ae``, after the first change stage of D12 counted none of its
  1,397 swaps in place and was stopped). A script over the kit's LEFs
  found every L and SL master of the 424 in the shape of its R twin.
- The top's own change-stage repairs (``flow/mauke_fr/eco_repairs.tcl``,
  hashed through ``ECO_INPUTS_mauke_fr``) buffer ``test_mode``. Both modes
  hold it by case analysis, so the earlier repairs passed over it and
  R02 had 17.0 ns of slew at the tiles. The net behind the port buffer
  (213 pins) is repaired alone with the case analysis lifted.
- The tile takes neither path. ``make ROUTE_THREADS=8 views-mauke_tile``
  in the main build on ``0052a7f`` (run T14) reran the tile's change stage
  and its views: ``eco.odb``, ``final.odb``, ``final.gds``, ``final.v``, the
  LEF and all three Liberty views are byte-identical to T10's (SHA-256).

D12 ran in a worktree of ``06c66fc`` with C14's and G12's databases:
``make ROUTE_THREADS=8 build/mauke_fr/route.odb`` there, then, with the
worktree moved to ``26cb2ae`` (which changes no input of the stages up to
the route), ``make ROUTE_THREADS=8 -o build/mauke_fr/route.odb`` for the
change and final stages. The tile's files in that worktree are T10's.

Detailed route (``logs/detail_route.log``, eight threads, 1 h 47 min)
=====================================================================

The next table compares the router's counts with R02's.

=========  ==========  ==========
Iteration  D12         R02
=========  ==========  ==========
0          58,969      63,405
1          37,307      40,412
2          39,402      43,041
3          20,002      22,112
4          15,598      17,449
5          13,180      15,376
6          12,015      13,831
7          10,642      12,786
8          9,437       11,978
=========  ==========  ==========

After iteration 8: EOL keep-out 3,903, short 2,804, metal spacing 898,
cut spacing table 866, end of line spacing 779, cut short 126, recheck
60, corner spacing 1; M4 3,377, M3 2,189, M2 1,740, M5 829. On the
extracted parasitics (``reports/route_timing.txt``, ``scan_en`` free):
setup -673.5 ps SS, -341.8 ps FF; hold -37.9 ps SS, -95.8 ps FF; core_clk
616.8 ps mean and 740.8 ps latest at SS.

The violations are not spread over the strip. In 10 um bins, 3,483 lie
along the strip's top edge under column 0 (x = 30 to 90 um, y = 50 to
67 um, review R7) and 5,595 between x = 150 and 240 um low in the strip,
in stripes about 8 um apart. R02's report has the same two areas. A
count of the routed cells in 4 um bins over y = 0 to 50 um puts 0.56 to
0.67 of the area and about 195 registers in every second bin from x =
148 to 240 um, and 0.24 to 0.39 between them: these are the collector's
bit columns, which ``flow/mauke_fr/regions.tcl`` stacks one mask bit to a
column over the 100 um of ``place_collector_width``. Most of the nets in
those violations are the collector's mask alignment and lane outputs,
the supply rails and the collector's clock leaves. Run P12 below tries
the collector over 200 um.

Change stage (``logs/eco.log``, eight threads, 1 h 02 min)
==========================================================

- Setup repair (``scan_en`` at 0): 1,738 failing endpoints; 1,726 cells
  resized (329 up, 1,397 to a faster threshold voltage), 154 pin swaps;
  the repair's own count went to -489.0 ps
  (``u_tile_r0_c3/northbound_in_increment[340]``), 930 endpoints left.
- Hold repair (``scan_en`` free): 1,740 endpoints, 1,316 hold buffers,
  worst -93.2 ps left by the repair's count
  (``launch_base_q[376]``).
- ``test_mode``: 16 buffers in its net, one cell resized.
- 3,366 cells new or resized, 1,285 swapped in place, 7,108 nets routed
  again (R02: 8,227 cells, 16,062 nets).
- Router: 92,238, 38,584, 33,941 and 27,657 violations after iterations
  0 to 3 (R02: 151,085, 68,453, 60,615 and 33,282 or more); 26,714 in
  ``reports/eco_drc.rpt``, where EOL keep-outs reached the report's cap of
  10,000, so the figure is a lower bound. No antenna violation.
- Extracted (``reports/eco_timing.txt``, ``scan_en`` free): setup -675.4 ps
  SS / -293.2 ps FF, hold -12.3 ps SS / -73.6 ps FF.

Rerouting 7,108 nets in a strip that already held 9,437 violations still
left nearly three times as many. The change stage's router needs more
iterations than three, or fewer violations to start from; both are open.

Final stage (``reports/final_checks.txt``)
==========================================

Router violations 26,714 (as above), antenna violations 0, 57,343 cells
without fill and taps, core area 128,663.3 um2, cell area with taps and
tiles 94,493.5 um2 (73.4%), SLVT share of cells 7.9%. core_clk at SS:
117.4 ps earliest (the divider on its early tap, review R8), 617.0 ps
mean, 740.7 ps latest; axi_clk 553.3 ps mean. The picture is
``doc/images/mauke_fr_routed.png``.

Sign-off on D12
===============

D12's ``build/mauke_fr`` was copied into the main build folder, whose tile
files are T10's (equal to T14's), and ``signoff run signoff/mauke_fr.toml``
ran in full from the repository's root on ``26cb2ae``'s ``signoff/``
(33 min): SIGNOFF FAIL, 15 checks passed. After the configuration and
pending list were brought up to date (below), ``signoff run
signoff/mauke_fr.toml --record`` on the same files gave SIGNOFF OPEN:
23 checks pass; routing, drc, lvs, slack, clocks and electrical are open,
each under its pending row; its figures are the top's first rows in
``runs/signoff.csv``.

- Pass: lock, design, bench, coverage, mutants, size, placement, grid,
  macros, corners, sdc, constrained, exceptions, levels, goals.
- Now passing, with their pending rows removed: gatesim (all 11 bench
  runs on the synthesised and the final netlist, from three random starts
  and all ones, on the bench of ``6b99cff``), parasitics (every loaded net
  annotated), power (148.6 mW, of which 118.7 mW in the tiles), ir (1.435%
  on VSS, 1.191% on VDD), crossings.
- structure listed three constant AXI response bits and four unread
  address bits, which the interface defines (Mauke-FR Interface, section
  1); they are now under ``[[allow]]`` with that reason. equiv and rtl
  found the eight scan inputs of row 0's tiles driven by the top's chain
  segments instead of the ports; the tiles read them only in shift, so
  ``[[inserted]]`` now holds them at 0 with ``scan_en`` (``signoff run
  --only equiv``: pass, apart from its stale pending row).
- slack: setup -506.6 ps SS, -374.2 ps TT, -293.2 ps FF in func, from
  ``launch_increment_q[340]`` to ``u_tile_r0_c3/northbound_in_increment[340]``
  (1,015 of 38,066 endpoints at SS); hold -12.3 ps SS at column 2's
  alignment capture registers and -73.6 ps FF from ``s1_base_q[376]`` to
  ``launch_base_q[376]``; output hold in shift -49.9 ps FF on
  ``s_axi_rdata[29]``.
- The worst setup path (``runs/excerpts/d12-signoff-and-flat-timing.txt``)
  is one long net. The launch register's clock arrives at 696.8 ps (strip
  tap, three wire buffers, five delay buffers and the shared gate), and
  the data reaches column 3's pin at 1,795.5 ps, of which 758.4 ps is the
  wire buffer ``load_slew3014`` behind a net of 117.1 fF that
  ``wire11647`` drives; the slew at that buffer's input is 1.665 ns.
  The net's wire from the strip's west end to column 3 carries most of the
  miss, and the electrical check's worst pins are on such nets.
- clocks: port skew 102.8 ps SS (R02: 160.9 ps), the stall register at
  501 ps against a mean of 603.8 ps; clock slew 262.1 ps TT at
  ``block_q[1]``.
- electrical: 1,295 pins over the 320 ps slew limit at SS, worst 1.666 ns
  at ``u_tile_r0_c2/northbound_in_increment[340]``; 324 of them are wire
  buffers' inputs and most of the rest tile pins of the launch set and
  column registers, on nets that the router detoured. ``test_mode`` still
  reaches the tiles with up to 1.45 ns (R02: 17.0 ns): the 16 buffers
  were sized on estimated wires.
- routing: 27,704 violations (8,822 shorts, 0 opens); lvs: 800 shorts.
- drc (first run on the top, 264 of 1,320 windows): 46,024 markers in 20
  rules, 43,045 of them V6 spacing (34 nm for 45 nm) in the power grid's
  via stacks from the rails up to the M7 straps, which ``pdn.tcl``
  connects without a cut pitch. This needs a new power grid and so a new
  pass.
- record: no row for the top in ``runs/signoff.csv`` at the first run;
  the second run wrote them.

Own checks on D12
=================

=========================  ========================================================
Check                      Result
=========================  ========================================================
make check-die             all pass but starting utilization (24.71%); final
                           utilization 36.0% of the strip; SLVT 7.9% (top),
                           0.0% (tile); no top wire over a tile
make flat-timing           4 of 4 runs fail: func SS setup -558.4 ps (top to row
                           0, column 3), hold -22.4 ps SS / -73.6 ps FF func,
                           -62.9 / -80.6 ps shift; R9 row 0 to alignment hold
                           -46.6 ps FF; core_clk insertion 557.5 ps mean,
                           727.0 ps latest (595 ps), skew 226.0 ps SS func;
                           axi_clk 539.0 ps mean, 14.2 ps skew; parasitics,
                           tile-to-tile paths, R5 and R9 base hold pass
scan shift (top)           pass: 8 chains of 3,756 flops, 7,578 cycles, Verilator,
                           472 s (the netlist writer and ``scan_shift.py`` run
                           by hand, see below)
make ir-sum                pass: VDD 0.216% + 1.191% = 1.407%, VSS 0.244% +
                           1.435% = 1.679% (limit 3.0%)
=========================  ========================================================

``make -o build/mauke_fr/final.odb -o build/mauke_tile/final.odb
scan-shift-mauke_fr`` wrote the top's netlist and then began the tile's
change stage again, since ``26cb2ae`` had changed ``eco.tcl`` after T14.
That stage was stopped, and the recipe's own command
(``scripts/scan_shift/scan_shift.py`` on the top's new netlist and the
tile's netlist of T10) was run instead. The tile's change stage is
therefore out of date in the main build by its hash, though the change
cannot reach the tile (it takes effect only past
``eco_violations_to_move``, which the tile does not set). ``make
ROUTE_THREADS=8 views-mauke_tile`` on ``f286b4e`` (run T15) then reran the
tile's change stage and views: ``eco.odb``, ``final.odb``, ``final.gds``,
``final.v``, the LEF and all three Liberty views are byte-identical to
T10's (SHA-256).

=================================================================
Runs P12, C15 and G13: the collector over 200 um (not kept)
=================================================================

Branch ``collector`` (commit ``931e370`` on ``26cb2ae``) set
``place_collector_width`` to 200 um (100). Its tree stage stopped at
first: the divider's QN inverter, which the top's tree script keeps from
repair, now drove a net long enough for the stage's QN sizing, and
``replace_cell`` refused it (ODB-0368). Commit ``7f1dfb3`` on the branch
leaves dont_touch inverters out of that sizing; it is not on main, since
it changes the tile's tree stage hash.

The next table compares the trial with the stages under D12 (the tree
stage on placement parasitics, the first route on its own estimates).

==============================  ==================  ==================
Figure                          P12 / C15 / G13     P10 / C14 / G12
==============================  ==================  ==================
placed WNS, TNS (ps)            -82.4, -2,025.9     -29.4, -128.8
tree stage hold buffers         4,131               3,911
core_clk mean, latest SS (ps)   521.5, 572.9        536.3, 566.6
first route overflow            1,339               1,282
first route setup SS (ps)       -582.6              -988.2
first route hold SS / FF (ps)   -95.6 / -108.0      -56.5 / -83.8
==============================  ==================  ==================

The gcells over capacity in the first route's map did not thin out over
the collector: 639 between x = 125 and 250 um against 598 between x = 150
and 225 um in G12, and 190 against 138 along the top edge under column
0. The collector's congestion follows its crossbar wires rather than its
cell density, and spreading it lengthened them. G13 was stopped after
its first route, and the change was not taken onto main.
