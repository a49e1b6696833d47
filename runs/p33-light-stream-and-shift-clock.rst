.. ----------------------------------------------------------------------
.. p33-light-stream-and-shift-clock.rst
.. Buffer admission by groups, shift mode in the flow, tile minimums
.. ----------------------------------------------------------------------

====================================================================
Runs T17, T18, G31, G32 and P33: light streams, shift mode, tile inputs
====================================================================

Three faults led to one new layout of both levels. The compaction buffer
held the next block behind a block whose fifth survivor lay in quads 4 to
7 (review R25), the flow balanced, repaired and threaded the scan chains
on functional arrivals alone although in ``shift`` the AXI registers are
clocked through the clock mux's ``clk`` input, and the tile's constraints
took a 15 ps minimum on ``rst_n``, ``stall`` and ``scan_in`` where the
specification's tile port budgets (section 11) give 0 ps. All runs use
eight threads a stage except G31 and G32 (four). Timing is at SS in
``func`` unless stated.

Tile input minimums
===================

``sdc/mauke_tile_func.sdc``, ``sdc/mauke_tile_shift.sdc`` and the tile's
sign-off port budgets now set 0 ps on the three inputs. T17 built the
tile from an empty build folder on commit ``5311394`` and T18 again on
``9eec0d7`` with the flow's shift-mode change, which leaves a level
without further modes unchanged: T18's final database and its views are
byte-identical to T17's. Both give SIGNOFF PASS. A flow probe timed the
three inputs' hold at FF in ``func`` on T17's final database with its own
parasitics, with the committed 0 ps and with 15 ps:

=========  ===========  ============
Input      0 ps (T17)   15 ps
=========  ===========  ============
rst_n      +10.1 ps     +29.2 ps
stall      +7.5 ps      +26.5 ps
scan_in    +6.4 ps      +25.4 ps
=========  ===========  ============

Sign-off of T17 and T18: setup +9.4 ps (SS), hold +8.5 ps (FF), every
slack item of both modes passes; T16 with the 15 ps minimum gave +8.3 ps
and +7.7 ps.

Buffer admission
================

At one sample per pixel centre, with edge 0 (A, B, C) = (-1, -4, 181) and
edges 1 and 2 degenerate, block 0 of each transfer has survivors in quads
0 to 4 and block 1 in quad 0. After its first packing cycle block 0 kept
slots 4 to 15 for one quad, block 1 was refused, waited in the skid and
stalled the array: the stream ran at five cycles a transfer where the
output carries it at four. A block now takes only the groups that hold
its survivors and keeps a group while it holds one (specification
sections 3.1, 3.2 and 3.4; review R25). The workload run has the stream
with a required period of four cycles.

===========================  ============  ============
Figure (workload run)        before        after
===========================  ============  ============
light_period_cycles, L = 8   5 (fails)     4
light_period_cycles, L = 4   5 (fails)     4
block_rate_pct, L = 8 / 4    100 / 50      100 / 50
quad_rate_pct                100           100
mixed_period_cycles, 8 / 4   4 / 8         4 / 8
max_block_latency, 8 / 4     12 / 13       12 / 13
===========================  ============  ============

The top synthesizes to 47,347 cells and 7,147.3 um2 (47,366 and
7,154.3 um2 before, same build). The plan's review checked the admission
conditions in a cycle model of its own over every pair of head and next
block patterns and found them exact; it also found that blocks spanning
both halves can still be refused for a cycle (transfers with survivors in
quads 0 to 4 and 8 of block 0 and in quads 0 and 8 of block 1 run at five
cycles a transfer). The function sign-off passed with two control mutants
surviving in the packer (the count behind the two-group admission held
at five or more, and ``lanes_empty`` held low). The packing run gained a
stream of lower-row blocks against blocks with survivors in both halves
at four cycles a transfer, and a consumer that raises ``quad_ready`` only
when ``quad_valid`` is not 0; each fails on a hand-mutated copy of the
RTL at eight and four lanes, and the function sign-off then caught 30 of
30 mutants and 20 of 20 in control logic.

Shift mode in the flow
======================

The top's back-end sessions now hold five scenes (``flow/common/backend.tcl``,
``backend_modes`` in ``flow/mauke_fr/config.tcl``): ``func`` at SS and FF,
``shift`` at SS and FF, and the ``func`` constraints at FF alone, where
``axi_clk``'s latency is not mixed with the slow corner's. The hold repairs
of the tree, global route and change stages repair every scene at once,
so the ``core_clk`` to ``axi_clk`` pair that the ``func`` repair leaves
out is repaired in the FF-alone scene. After the balance a chain of five
BUFx2 on the mux's ``clk`` input brings the AXI registers' mean arrival in
``shift`` to that in ``func`` at SS, and the scan chains are threaded on
the later of each flop's two arrivals. In the flow's ``shift`` view
``test_mode`` is held at the mux's select pins, since OpenSTA passes no
rising edge through an ICG whose test enable is held high.

G31 and G32 ran the tree and global route stages on one placement (P34,
the RTL before R25 with tile views estimated from the placed tile, four
threads): G31 with the scripts of ``5311394``, G32 with the change. The
figures are the top's registers, without the divider and the tile pins,
on each stage's stored global route.

==========================================  ===============  ===============
Figure                                      G31              G32
==========================================  ===============  ===============
core_clk skew in shift, SS / FF             147.8 / 114.5    91.6 / 59.4
core_clk skew in func, SS / FF              92.3 / 62.3      91.6 / 62.8
AXI mean arrival, func / shift, SS          549.8 / 427.9    548.7 / 552.1
AXI mean arrival, func / shift, FF          265.1 / 212.9    264.9 / 274.2
Hold WNS / TNS, shift SS                    -34.8 / -616.7   -30.0 / -297.8
Hold WNS / TNS, shift FF                    -26.9 / -985.4   -23.8 / -242.3
Hold WNS / TNS, func SS                     -37.0 / -708.7   -31.5 / -328.9
Hold WNS / TNS, func at FF alone            -30.0 / -623.2   -23.8 / -242.3
Setup WNS / TNS, func SS                    -37.9 / -1,267.7 -45.0 / -941.0
Global route overflow                       0                0
==========================================  ===============  ===============

The tree stage takes about twice as long with the further scenes (G32:
47 min against 23 min, beside other runs), and reading the constraints
of all modes takes about two minutes.

P33
===

P33 is the layout of ``main`` with all three changes: the tile of T18,
the top from synthesis on commit ``9eec0d7``, eight threads.

Synthesis gives 47,347 cells. Placement (ideal clocks) ends at -85.0 ps,
TNS -1,171.8 ps, on the sample increments' complement registers. The
tree stage took 50 min, the global route stage 62 min; the stage's setup
repair ran 1,700 iterations past its bound of 600 and ended at -54.3 ps
on its own count, and put in 77 buffers and resized 2,473 cells; the
hold repair found 463 endpoints over the five scenes and put in 320 hold
buffers. The stage's report on its last route:

============  ============  =============  ===========  ============
Scene         Setup WNS     Setup TNS      Hold WNS     Hold TNS
============  ============  =============  ===========  ============
slow          -79.2         -1,954.2       -3.0         -8.7
fast          +49.0         0              -99.0        -944.7
shift_slow    +8,449.6      0              -2.1         -5.7
shift_fast    +8,739.5      0              -6.9         -84.5
func_fast     +49.0         0              -6.9         -84.5
============  ============  =============  ===========  ============

The ``fast`` scene's hold reads ``axi_clk`` through the slow corner's
divider path and is not repaired; ``func_fast`` is the functional hold
at FF. Overflow is 0. The worst setup paths:

=========  ===============================================  ==================================================
Slack, ps  Startpoint                                       Endpoint
=========  ===============================================  ==================================================
-79.2      ``block_q[0]``                                   ``feed_base[125]``
-51.4      ``u_collector.buffer.head_survive_q[7]``         ``quad_data[66]``
-49.8      ``block_q[1]``                                   ``feed_base[41]``
-41.6      ``quad_ready`` (port)                            ``u_collector.buffer.group_write[1].group_gate``
-37.9      ``u_collector.buffer.next_survive_q[2]``         ``u_collector.buffer.packer.lane_output[3].lane_gate``
=========  ===============================================  ==================================================

Against P32 (-44.0 ps, the buffer to ``quad_data`` -16.7 ps, no path
from ``quad_ready`` failing) the buffer's paths are 25 to 35 ps worse:
the slot select ORs four position terms, and the group gate enables take
the offered block's survive flags. ``feed_base`` is the deepest path in
both.

The measure script of G31 and G32 on P33's stored route, without
derates, the divider and the tile pins (13,083 registers):

==================  =========  =========  ==============================
Scene               Mean, ps   Skew, ps   Earliest
==================  =========  =========  ==============================
slow (func)         476.9      136.5      u_collector.aligned_mask_next[13], 395.0
shift_slow          476.9      137.9      the same
func_fast           276.6      56.5       the same, 241.2
shift_fast          276.7      56.5       the same
AXI, func / shift   524.3 / 525.7 (SS), 252.6 / 261.2 (FF)
==================  =========  =========  ==============================

The test clock chain (five BUFx2) moved the AXI registers' mean in
``shift`` from 432.1 to 554.2 ps at SS and from 224.0 to 284.9 ps at FF
on the tree stage's global route, against 552.8 and 276.5 ps in
``func``. The skew in ``shift`` now equals that in ``func``; both exceed
100 ps at SS because of the early collector register. A probe traced its
clock: clock entry, the H's first buffer, the strip feed and the strip tap,
then ``u_collector.column_align[0].mask_align.align_gate_part_5``, 414.8 ps
at SS with the early derate against 447.0 ps for the column 0 register
that launches into it. The tree stage's log gives the strip tap's earliest
group 41.9 ps early after the balance's second round, which added 50 delay
buffers; a third round has not been tried.

Open
====

- P33 has not been routed; its change and final stages, sign-off and
  flat timing have not run, so the shift-mode figures above are the
  global route stage's, not flat timing's.
- Blocks that span both halves can still be refused for a cycle
  (specification section 3.4).
- Setup at the global route stage still fails (see P33), and hold after
  the stage fails in every scene on paths that the modes share.
- The flow's shift view leaves every clock gate's test enable free, so
  their enable checks are timed there where sign-off holds them at 1.
  The per-scene clock arrivals are read from OpenSTA's path tags, and
  the flow keeps sign-off's SDC helper's record of referenced input
  delays for each mode; a change to either stops the stage with an
  error. The test clock chain is sized at SS; at FF the AXI registers
  are 9 to 10 ps later in ``shift`` than in ``func`` (G32).
