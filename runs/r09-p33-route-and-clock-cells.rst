.. ----------------------------------------------------------------------
.. r09-p33-route-and-clock-cells.rst
.. P33 routed and signed off, clock cells kept from repair
.. ----------------------------------------------------------------------

====================================================================
Runs R09, E05, F05, G33 and C22: P33 routed, clock cells kept
====================================================================

R09 routed P33's global route database (the layout of ``9eec0d7``, record
``p33-light-stream-and-shift-clock.rst``), and E05 and F05 took it through
the change and final stages to sign-off and flat timing. Reading P33's
clock on the way, the global route stage's setup repair was found to swap
clock buffers to SLVT, which moved the strip's registers about 70 ps ahead
of the balance. G33 and C22 are global route stages with the clock cells
kept. Timing is at SS in ``func`` unless stated; every run uses eight
threads except G33 and C22 (four).

Route of P33
============

R09 (``make``, 22:47 to 00:56 UTC, 2 h 10 min) ran the router's 20
iterations:

=========  ===========
Iteration  Violations
=========  ===========
0          50,139
2          20,805
9          912
16         56
19         27
=========  ===========

The route stage's own report on its extracted parasitics reads setup
-129.2 ps, TNS -9,447.6 ps, and hold -11.8 ps at SS, where the global
route stage had read -79.2 ps and -1,954.2 ps. The worst path runs from
``u_collector.aligned_lane_enable_next[1]`` to
``u_collector.block_survive[12]``, which the global route stage's
parasitics put at +16.8 ps (probe on the stored route). Its launch and
capture clocks are the same on both; its data arrival is 144 ps later
routed, nearly all of it on long nets:

==============================  ==================  ==================
Stage                           Global route        Routed
==============================  ==================  ==================
``_64738_`` (BUFx12f)           22.7 fF, 125.4 ps   26.9 fF, 173.7 ps
``_64739_`` (INVx5)             50.2 fF, 76.1 ps    64.7 fF, 82.6 ps
``_57168_`` (AO221x1)           76.3 ps             103.8 ps
``wire5577`` and the D pin      32.8 fF, 81.8 ps    43.9 fF, 98.1 ps
Data arrival                    1,209.2 ps          1,353.3 ps
==============================  ==================  ==================

Probe H18 read the wire capacitance of every 25th signal net (2,813 nets)
on the global route stage's stored route and on R09's SPEF. The global
route's estimate is high on short nets and low on the long ones that set
the worst paths:

==========================  =======  ===================
Estimated wire capacitance  Nets     Routed / estimated
==========================  =======  ===================
below 1 fF                  1,614    0.73
1 to 3 fF                   701      0.98
3 to 10 fF                  292      1.14
10 to 30 fF                 198      1.18
30 fF and more              8        1.07
==========================  =======  ===================

The clock's mean arrival moved little (476.6 ps on the global route,
470.9 ps routed), but its latest register moved from 531.5 to 549.7 ps.
The global route stage's repair therefore works on data nets that are
about a sixth too light, and its 45 ps setup margin did not cover the
difference. The layer resistance and capacitance that the flow's
estimates use have not been calibrated against the extraction.

Clock cells swapped by repair
=============================

A list of every cell that drives a clock net in P33's tree stage database
and in its global route stage database showed ten of them changed from
LVT to SLVT by the global route stage's setup repair (2,145 threshold
voltage swaps in all): the clock entry buffer, the H's first buffer
(``clock_strip_h``), the strip feed and tap buffers, the two delay
buffers ahead of the feed, and four buffers of the strip tap's tree. The
tile's databases show no such swap. The strip's registers then came
earlier than every register below the column taps, so that the skew at
SS grew from 82.5 ps on the tree stage's database (probe C22a, the global
route stage's route) to 136.5 ps, and ``feed_base`` was captured about
90 ps after its launch register.

The change stage (``7c476e9``, ``1bac36e``) and, from ``04ba9cb``, the
tree stage set ``dont_touch`` on every clock buffer and inverter
(``backend_keep_clock_cells``). Clock gates and the clock multiplexer stay
free: with them kept, G33's first attempt stopped in ``repair_design``
with RSZ-3006, because the resizer cannot buffer a gate's enable net into
a kept pin.

G33 ran the global route stage on P33's tree stage database with its
2,122 clock buffers and inverters kept; no clock cell changed. The
figures are the stage's report and the measure script's (registers
without the divider and the tile pins, no derates):

=================================  ===============  ===============
Figure                             P33              G33
=================================  ===============  ===============
Setup WNS / TNS                    -79.2 / -1,954.2 -45.6 / -1,283.0
Hold WNS, SS func / FF func        -3.0 / -6.9      -8.8 / -8.0
Hold WNS, SS shift / FF shift      -2.1 / -6.9      -8.8 / -8.0
Skew, SS func and shift            136.5, 137.9    83.1, 83.1
Skew, FF func and shift            56.5, 56.5      67.5, 67.5
Earliest register, SS              395.0            469.6
Overflow                           0                0
=================================  ===============  ===============

At FF the AXI registers are now the earliest (253.4 ps mean against
286.3 ps for the rest), since the test clock chain and the divider path
were sized at SS.

Balance on the stage's route
============================

The tree stage balances its register groups on global routes without
layer assignment by resistance, while the global route stage routes with
it. Probe C22a routed P33's tree stage database both ways: the balance's
route put the top registers at 527.7 to 646.3 ps (118.6 ps) and the tiles'
clk pins at 344.4 ps, the stage's route at 466.7 to 549.2 ps (82.5 ps)
and 304.4 ps. From ``bf75ae8`` the balance's routes assign layers by
resistance too (``cts_balance_resistance_aware``). C22 ran the tree and
global route stages with both changes on P33's placement: the balance's
second round took out 11 delay buffers and added 6 (P33: 8 and 50), and
left the strip tap's earliest group 20.6 ps early (P33: 41.9 ps).

=================================  ===============  ===============  ===============
Figure                             P33              G33              C22
=================================  ===============  ===============  ===============
Setup WNS / TNS                    -79.2 / -1,954.2 -45.6 / -1,283.0 -65.5 / -3,527.3
Hold WNS, SS func / FF func        -3.0 / -6.9      -8.8 / -8.0      -16.7 / -14.1
Hold WNS, SS shift / FF shift      -2.1 / -6.9      -8.8 / -8.0      -15.3 / -12.7
Skew, SS func and shift            136.5, 137.9     83.1, 83.1       54.6, 54.6
Skew, FF func / shift              56.5 / 56.5      67.5 / 67.5      62.8 / 56.4
=================================  ===============  ===============  ===============

C22 halves P33's skew at SS, but its setup is 20 ps worse than G33's on
the same two paths (``feed_base`` -65.5 ps, the buffer to ``quad_data``
-43.9 ps), and its hold repair left more behind. Neither has been routed.
The flow on ``main`` carries both changes from commit ``62680a0`` on, so
the next layout of the top is C22's.

Change and final stages
=======================

E05 (``make``, 00:59 to 02:53 UTC with F05's final stage) kept the 2,122
clock buffers and inverters, repaired setup by sizing and threshold
voltage (1,781 cells resized in its loop, -129.2 to -54.7 ps on its own
count) and hold over the five scenes, and routed again the 436 nets whose
pins changed (169 cells new or resized, 1,554 swapped in place). The
router went from 27 violations to 13,504 in its iteration 0 and 787 after
its tenth. The stage's report on its extraction:

============  ============  =============  ===========  ============
Scene         Setup WNS     Setup TNS      Hold WNS     Hold TNS
============  ============  =============  ===========  ============
slow          -100.7        -1,841.9       +10.1        0
shift_slow    +8,483.8      0              +10.1        0
shift_fast    +8,755.5      0              +0.9         0
func_fast     +56.0         0              +0.9         0
============  ============  =============  ===========  ============

The worst paths are still the front end's ``feed_base`` (-100.7 ps from
``block_q[1]``) and the collector's ``block_survive`` (-100.4 ps), then
``quad_ready`` to the buffer's group gates (-46.0 ps).

Sign-off and flat timing
========================

F05's final stage took E05's database to GDS (126,517 um2 die). The
sign-off ran alone on the machine (41 min) and gave SIGNOFF FAIL: 20 checks
pass; gatesim, ir, drc, slack, clocks, electrical and record fail; routing,
lvs and goals are open. Every hold and output hold item passes in both
modes at SS, TT and FF, so the seven hold rows of ``signoff/pending`` and
the capacitance row, under which nothing failed, were removed. Against
RL04, the last signed-off top (shared launch set at a 75.60 um strip):

===============================  ====================  ====================
Item                             RL04                  F05
===============================  ====================  ====================
Setup, SS func                   -98.6 ps, 88 endp.    -100.7 ps, 95 endp.
Hold, worst mode and corner      -51.0 ps (FF shift)   passes
Output hold, FF shift            -11.6 ps              passes
Clock slew, TT                   145.5 ps, 60 pins     101.6 ps, 18 pins
Port skew, core_clk SS           passes                56.9 ps (44.4)
Slew, SS                         1,042 pins            422 pins
Router violations (sign-off)     694 (394 shorts)      759 (197 shorts)
LVS shorts                       28                    71
Static drop, VSS                 1.819% (RL03)         2.687%
Gate simulation, final netlist   passes                11 of 11 runs fail
===============================  ====================  ====================

The gate simulation of the final netlist fails in each of its eleven runs
with the random initial state of seed 1, with one port rule error at
1,332 ns (an AXI output changed on a core_clk edge that was not an
axi_clk edge). The same runs pass with all registers at one and with the
two other drawn states, and the synthesis netlist passes every run. The
cause has not been traced. The static drop at VSS peaks at
``clock_column_1`` (18.8 mV); its cause has not been traced either. The
new DRC markers in V5 and V6 lie at the router's cut spacing violations
in the collector. ``record`` fails because ``runs/signoff.csv`` holds
RL04's figures (no run with ``--record`` since).

Flat timing (``make flat-timing`` on F05's netlists and SPEF):

=====================  ==============  ==============  ==============  ==============
Figure                 func SS         shift SS        func FF         shift FF
=====================  ==============  ==============  ==============  ==============
Die setup              -100.7          +8,464.1        +56.0           +8,764.4
Die hold               +10.1           +10.1           -0.8            -2.5
core_clk skew          131.2           132.0           69.6            69.6
core_clk insertion     516.4 latest    517.2 latest    319.1 latest    319.1 latest
axi_clk skew           17.1                            13.8
=====================  ==============  ==============  ==============  ==============

Every neighbour class (rows, top to row 0, row 0 to top, R9, scan links)
passes in all four. Against RL04 and RL03, shift-mode hold went from
-98.1 ps at SS and -69.3 ps at FF to +10.1 and -2.5 ps, and shift-mode
skew from 166.0 ps at SS and 121.5 ps at FF (RL03) to 132.0 and 69.6 ps.
The earliest register is ``u_collector.aligned_mask[13]``, below the
strip tap whose buffers the global route stage swapped to SLVT.

Open
====

- No layout has the clock buffers kept from the tree stage on. C22's
  tree and global route stages are the next layout's; their setup
  (-65.5 ps) is worse than G33's (-45.6 ps) and has not been read.
- The global route stage's estimate of long data nets is about a sixth
  light against the extraction (H18), so its repairs stop short of what
  the routed top needs; the layer resistance and capacitance have not
  been calibrated.
- The change stage still takes the router from tens of violations to
  hundreds (27 to 787), since each net routed again goes into a full
  strip.
- The final netlist's gate simulation failure with seed 1's initial
  state and the VSS drop at ``clock_column_1`` have no traced cause.
- ``make check-die``, ``make ir-sum`` and the scan shift have not run on
  F05, and ``runs/signoff.csv`` was not rewritten (no ``--record`` run).
- A ``make picture-mauke_fr`` call at the default four threads rebuilt the
  top's synthesis to global placement in the build folder, since the
  stage hashes include the thread count; the synthesis netlist came out
  byte-identical to CI's, and the call was stopped before placement
  finished. F05's databases were not touched. P35 then rebuilt the top
  from synthesis to placement at eight threads: the global placement came
  out byte-identical to the stopped call's, and the placement, with the
  same -85.0 ps and -1,171.8 ps as P33, differs from P33's in the
  orientation of 120 of 62,061 instances (locations and masters equal),
  so a rebuild at a fixed thread count has not been shown to repeat P33
  exactly.
