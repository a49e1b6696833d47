.. ----------------------------------------------------------------------
.. r06-route-grid-and-strip-clock.rst
.. The route's violations at their cause, the strip's clock and the
.. buffer's late select
.. ----------------------------------------------------------------------

=====================================================================
Runs R06, P30 and P31: the strip's grid, its clock and the late select
=====================================================================

R05, the detailed route of P27's global route database, took 7 h and
stopped in its twentieth iteration with 2,901 violations, 896 of them M3
shorts (``runs/r05-revised-top-route.rst``). This record finds the cause
of the route's length and changes the grid, the strip's clock and the
buffer's gate enables. R06 is a probe route, P30 and P31 are worktree
runs at four threads from the power grid stage (P30) and from synthesis
(P31). Timing is at SS in ``func`` with ``scan_en`` at 0 unless stated.

The rail stacks
===============

In the strip the M1 and M2 rails reach the M7 straps through a via stack
at every crossing. ``add_pdn_connect`` made each stack as wide as the
0.544 um strap: a 0.496 um pad on M3, M4, M5 and M6 at every rail, 0.27 um
apart, under every strap, which blocks about 14 M3 tracks there. Run R04
had found 306 of its 478 violations to be M3 shorts against those stacks
(``runs/g18-strip-height.rst``), and R05's last iterations held 896 M3
shorts. ``flow/mauke_fr/pdn.tcl`` now limits the stacks to two cut
columns (``-max_columns 2``): pads of 0.106 um on M3. A probe counted the
stack shapes in the strip (y below 60.48 um) on P29's database and on
P30's new grid:

=====  ======  ==========================  ==========================
Layer  Shapes  Area before, um2            Area after, um2
=====  ======  ==========================  ==========================
M3     15,978  243.4 (0.496 x 0.034 each)  50.3 (0.106 x 0.034)
M4     15,978  196.0                       46.4
M5     15,978  200.7                       57.3
M6     15,978  153.3                       53.6
=====  ======  ==========================  ==========================

Probe R06 took P29's global route database (the revised top, commit
``fe94e71``'s RTL), narrowed its stacks in place to the same two cuts by
a database edit (the stored global route kept), and routed it with the
flow's detailed route script and eight threads, writing the router's
violation report after every iteration. It is a probe: its database is
not rebuilt by make.

=========  ========  ========  =========
Iteration  R05       R06       R06 time
=========  ========  ========  =========
0          67,706    54,850    15.0 min
1          35,504    24,676    15.6 min
2          36,046    23,663    13.0 min
3          14,554    7,922     9.5 min
4          9,646     4,956     5.5 min
5          7,082     3,562     5.5 min
6          5,824     2,689     4.0 min
7          4,700     2,253     3.8 min
8          4,085     1,718     3.6 min
9          3,617     1,414     5.7 min
10         2,805     956       7.8 min
11         2,168     572       7.4 min
12         1,879     440       9.6 min
13         1,696     405       9.3 min
14         1,625     367       13.5 min
15         1,508     305       20.4 min
16         1,424     290       24.9 min
17         5,982     242       8.5 min
18         3,602     194       12.6 min
19         2,901     152       10.1 min
=========  ========  ========  =========

R06 ended after iteration 19 with 152 violations (3 h 38 min for the
route stage's script, beside P30, P31 and R07), 117 of them in one
10 x 6.48 um box at x 80 to 90 um, y 32.4 to 38.9 um, which cells filled
to 98.6%: 101 XNOR2 and 52 OA22 of the front end's complement logic, 68
hold buffers and a few alignment and ``feed_base`` registers. R05 had
jumped from 1,424 to 5,982 violations at iteration 17; R06 did not. On
its extracted parasitics the route stage's report read -111.7 ps of setup
at SS (TNS -14,212.0 ps), where P29's global route stage had ended at
-73.5 ps, and -50.8 ps SS and -118.2 ps FF of hold (inputs free).

R05 and R06 route different placements (P27's and P29's), so the table
compares the two routes, not the grid alone. After iteration 1, 9% of
R06's violations named VDD or VSS (2,070 of 22,738 in the report), and
the rest lay in two places: x 60 to 100 um (8,232) and x 220 to 260 um
(5,857). The first is the east end of column 0's band and the front end
below it, where cells filled 93% of the 20 x 26 um box at x 70 to 90 um,
y 32.4 to 58.3 um: 173 ``north_increment`` and 131 ``increment_set``
registers of column 0, 94 ``increment_complement_q`` and 55
``edge_complement_q`` registers of the front end, and 458 hold buffers.
The second is the collector's crossbar (OA22 and buffers at 58% of the
area). A probe that followed every hold buffer of P29's database found
3,053 cells named ``hold``, all BUFx2, 1,190 alone on their path and 775
in chains of two or three; those in the first box sit on the links from
``increment_complement_q`` and ``edge_complement_q`` into column 0
(``north_increment``, ``increment_set``, ``edge_a_stage_q`` and
``north_edge_b``).

The strip's clock
=================

Probe G30 read the clock arrival of every register of P29's global route
database (SS, late, with derates) by the gate or tap above it. The 66
directly clocked registers of the strip hung on one buffer with a tree
of their own over the strip's width and arrived from 545.8 to 606.6 ps,
the latest of the die; the gated groups arrived from 496.7 to 594.4 ps.
On the worst path, ``block_q[1]`` to ``feed_base[80]`` (-73.5 ps), the
launch clock came through 13 delay buffers of its own from the clock
entry and the capture clock through the strip tap's six: the two shared
only the entry buffer, so the clock reconvergence credit was 6.6 ps and
the derates on about 500 ps of clock path on each side cost the path
some 45 ps.

P30 (branch ``grid-stacks``) split the direct registers by region into
buffers of at most 20 (``cts_direct_max_sinks``) and moved them and the
early ``stall`` register behind the strip tap's delay buffers. Its tree
stage added 580 delay buffers in three passes, since the last delay
buffer ahead of the tap then drove six buffer inputs and slowed every
strip group by about 35 ps until their own delay buffers replaced those
inputs; P31 puts a tree buffer beside the tap to drive them.

P31 also feeds the strip tap from the H's west arm, which drives the
roots of columns 0 and 1, in place of the clock entry. The specification
(section 10) records the cause of the feed's hold buffers: the strip's
clock was mostly delay buffers and the columns' mostly the H's wire, and
only cell delay shrinks from SS to FF. A trial of the tree stage on
P29's placement with the tap on column 0's root put the strip's earliest
gate 120.5 ps after the target; on the west arm it was 29.2 ps after.
Hold repair on the top may now use the kit's hold buffers (HB1 to HB4,
RVT, ``repair_hold_cells``), which have about 2.5 times a BUFx2's delay
at FF.

The buffer's late select
========================

The buffer's group gate enables and the packer's lane gate enables took
``quad_ready`` through about 250 ps of admission logic after 86 ps of
input wire (P29: -54.1 ps, 22 endpoints; P30: -77.5 ps, 26 endpoints).
Each enable is now formed for both values of ``quad_ready`` from
registers, and ``quad_ready`` selects one in ``mauke_late_select``, a
black box that synthesis maps onto an INV and an AO22 (review R22,
specification sections 3.2 and 12.4). Keep attributes on two wires were
tried first: synthesis tied the wires low and ABC folded the select into
the enables' logic, five cells from ``quad_ready`` to the gate where P29
had six.

Checks of the RTL change, run on branch ``ready-select``:

- Yosys equivalence of ``mauke_compaction_buffer`` with the packer
  against ``main``'s RTL (``equiv_make``, ``equiv_simple -seq 2``,
  ``equiv_induct``): 8,159 of 8,159 signals proven equal; with the two
  enables of the group gates swapped, 3 were left unproven, and with
  ``pack_fit`` replaced by ``hold_fit`` in one enable, 3.
- Top bench (``tb/run_bench.sh mauke_fr``): 11 of 11 runs pass.
- Port comparison with ``main`` (``tb/run_compare.sh``): 0 mismatches in
  3 x 200,000 cycles at eight lanes and 2 x 100,000 at four lanes.
- The four-lane bench (``make bench-lanes4``) passed in CI on
  ``0d47407`` (11 runs), with sign-off's function checks of both levels.
- The tile's synthesized netlist with the new synthesis script is
  byte-identical to T16's.

Synthesis of P31: 47,384 cells, 7,158.2 um2 (P29 47,434, 7,161.0 um2).

Results at the global route stage
=================================

=====================================  ==========  ==========  ==========  ==========
Figure                                 P29         P30         P31         P32
=====================================  ==========  ==========  ==========  ==========
Tree-stage hold endpoints (GR est.)    1,889       1,859       1,131       1,584
Tree-stage hold buffers                1,074       2,478       1,529 HB4,  1,303
                                                               1 BUFx2
Stage setup repair, endpoints at start 1,041       1,128       974         782
Stage repair's setup WNS after it      -82.2       -66.1       -46.1       -6.7
Stage hold buffers                     654         936         51          195
Hold buffers in the database           3,053       n/a         n/a         1,490 HB4,
                                                                           8 BUFx2
Overflow, last route                   0           0           0           0
Setup WNS, SS (stage report)           -73.5       -81.0       -62.0       -44.0
Setup TNS, SS (stage report)           -4,894.2    -6,567.6    -1,853.7    -725.0
Hold WNS SS / FF (inputs free)         -34.1 /     -45.8 /     -33.6 /     -13.0 /
                                       -109.5      -131.7      -93.5       -109.8
core_clk arrivals without the          496.7 to    484.6 to    491.6 to    475.3 to
divider, SS late (probe)               606.6       573.1       598.0       568.2
=====================================  ==========  ==========  ==========  ==========

The arrivals are read with the 5% late derate and include ``stall``
(30 ps ahead of the target on purpose), which arrived at 467.2 ps in P31
(left out of P31's range above) and at 490.4 ps in P32. P32 (branch
``strip-h``, ``64d2108``) is P31 with the strip tap on the H's first
buffer (``clock_strip_h``) in place of the west arm, from P31's
placement: the tap then needed 79.2 ps of delay buffers ahead of it where
on the west arm its earliest gate had come 29.7 ps late.

P31's setup classes (probe, 169 endpoints): the buffer to ``quad_data``
80 at -62.0 ps (``next_survive_q[6]`` to ``quad_data[193]``), the sample
increments' edge slices and ``transfer_edge_a_q`` and
``transfer_edge_b_q`` to ``increment_complement_q`` 71 at -33.5 ps, the
buffer's own paths to its gate enables 8 at -33.5 ps, and five paths into
``feed_base`` at -25.0 ps. No path from ``quad_ready`` and none from
``stall`` to a gate enable fails.

P32's setup classes (probe, 91 endpoints): the buffer to ``quad_data`` 52
at -16.7 ps, the complement 20 at -17.5 ps, ``transfer_edge_a_q`` and
``transfer_edge_b_q`` to ``feed_base`` 9 at -44.0 ps, and single paths
from ``setup_valid`` to ``setup_ready_q`` (-24.6 ps), from the buffer to
its own gate enables (-16.1 ps) and from ``core_rst_n_q`` to ``div_q``
(-6.4 ps). The corner that held R06's violations (x 70 to 90 um, y 32.4
to 58.3 um) is 88.0% full with 141 hold buffers (P31 86.3% with 35, P29
93.4% with 458). ``main`` takes P32's design.

P30's setup classes (probe, 294 endpoints): the buffer to ``quad_data``
142 at -58.8 ps, ``quad_ready`` to the buffer's gate enables 26 at
-77.5 ps, ``transfer_edge_a_q`` and ``transfer_edge_b_q`` to
``increment_complement_q`` 54 at -50.0 ps, ``block_q`` and
``transfer_edge_a_q`` to ``feed_base`` 31 at -81.0 ps,
``transfer_edge_a_q`` to the precompute's origin 11 at -66.5 ps; ``stall``
to the column gates 1 at -17.1 ps (P29: 17 at -45.3 ps). The worst path
(``transfer_edge_a_q[31]`` to ``feed_base[37]``) runs between two gated
groups below the strip tap, with 54.8 ps of reconvergence credit: about
760 ps of logic from QN to D, through a BUFx2 of 59 ps, an AND5x1 of
77 ps and an XOR2 of 66 ps. Its class is set by the logic, not the clock.

The routes of P31 and P32
=========================

R07 is the route stage of P31's database by make in P31's worktree
(eight threads, with the router's report after every iteration), started
at 05:59 UTC beside P32 and the end of R06; R08 is P32's, started at
07:59 UTC. R07 ended with 25 router violations and no antenna violation
after 2 h 4 min of routing (the stage 2 h 11 min), 12 of the 25 in the
collector at x 220 to 240 um. Its stage report on extracted parasitics
read -99.7 ps of setup at SS (TNS -14,854.2 ps) against -62.0 ps at P31's
global route stage, and -86.3 ps SS and -112.4 ps FF of hold (inputs
free). R07's violations after each iteration:

=========  ========  ========
Iteration  R06       R07
=========  ========  ========
0          54,850    48,822
1          24,676    20,435
2          23,663    19,760
3          7,922     5,735
4          4,956     3,356
5          3,562     2,212
6          2,689     1,576
7          2,253     1,124
8          1,718     1,039
9          1,414     881
10         956       595
11         572       396
12         440       311
13         405       141
14         367       111
15         305       70
16         290       60
17         242       55
18         194       55
19         152       25
=========  ========  ========

The change stage on R06
=======================

A probe ran the change stage (``flow/common/eco.tcl`` of ``3bc9665``,
eight threads) on R06's routed database in a scratch worktree. Its setup
repair on the routed parasitics found 541 endpoints and resized 1,735
cells (303 up, 1,432 by threshold voltage alone), swapped pins on 60 and
put in 40 hold buffers; the router, routing again the nets of the cells
that changed, then read 29,715 violations after iteration 0, 10,247
after 1, 3,828 after 4 and 2,615 after 6, where the probe was stopped to
leave the machine to R07 and R08. On the routed top a repair of that size costs
more than the route left (152), so the repairs belong before the route,
with margins from the routed figures above (R06: -111.7 ps routed
against -73.5 ps at P29's global route stage).

The change and final stages of R07 (E04, F04)
=============================================

E04 is the change stage of R07 by make in P31's worktree (eight
threads). Its setup repair on the routed parasitics found 515 endpoints
and resized 1,767 cells (204 up, 1,563 by threshold voltage alone),
swapped pins on 86; hold repair found 99 endpoints and put in 152 hold
buffers. The router, routing the changed nets again, read 28,838
violations after iteration 0, 4,609 after 3 and 1,756 after 9, and the
stage passed 1,282 on (its count). Its report read -107.4 ps of setup at
SS (TNS -4,335.8 ps, from -14,854.2 ps after the route) and -13.1 ps SS
and -114.8 ps FF of hold with the inputs free.

The final stage (F04) then stopped: 56 supply pins open, those of the 28
BUFx2 that the tree stage puts on the divider's data loads and keeps
from repair. The stages after the tree connect supplies with
``global_connect``, which passes over kept cells. The tree stage now
connects them before it keeps them (``flow/mauke_fr/clock_tree.tcl``).
For this probe a script connected the 56 pins in E04's database, and the
final stage ran on it: 57,851 cells without fill and taps, 75.6% of the
core area with taps, SLVT 8.3% of the cells, 1,282 router violations.
Sign-off on that database (a probe of P31's design, not of ``main``'s)
follows.

At the session's end that sign-off run had passed its design, placement,
size, grid, structure and crossings groups, and the rest had not
reported; the machine was then oversubscribed (load about 40, sign-off's
parallel tools beside R08 and CI), and the session's end stopped it, R08
(68 violations after iteration 16) and CI on ``736812a`` (4 of 7 steps
passed by then).
