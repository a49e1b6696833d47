.. ----------------------------------------------------------------------
.. p38-pair-groups.rst
.. Buffer groups of survivor pairs, tile T21 and tops P37 and P38
.. ----------------------------------------------------------------------

=================================================================
Runs T21, P37 and P38: buffer groups of survivor pairs
=================================================================

Three streams of real triangles ran below the required rates on the
buffer of six row groups (commit ``8e19d22``). In stream C (section 3.5 of
the specification) block 0 keeps quads 7, 11 and 15 after its first beat,
one in each of three groups of four, and block 1, which has survivors in
all four rows, needs four, so it was refused and the stream ran at five
cycles a transfer. Stream E kept the output at 3.40 quads a cycle for the
same reason. Every refusal stalled the array for a cycle, also when the
alignment output then held a first pass and offered nothing, so stream F
at four lanes ran at nine cycles a transfer where two passes take eight
(review R28).

The buffer now holds its 24 slots as twelve groups of two. The survivors
of each block row are paired in column order and a block takes one group
for each pair, so a row with one survivor left holds two slots where it
held four (commit ``16be685``). The skid has its own full flag, and the
stall register is set only when the skid will hold a block and a block
with a surviving quad will wait behind it at the alignment output
(commits ``16be685`` and ``db279e8``, reviews R31 and R37). The stall's
survive term is ORed per sample lane before the lane enables (commit
``8ee10b1``), for the timing of P37 below. Main is commit ``e9af7c5``.

Function
========

Bench runs of the top with Verilator, eight lanes (``tb/run_bench.sh
mauke_fr``) and four lanes (``make bench-lanes4``), the bench of commit
``4d7f549`` and its merges:

===============================  ========  ==============  ==============  ==============
Figure (workload run)            Required  ``8e19d22``     ``16be685``     ``db279e8``
===============================  ========  ==============  ==============  ==============
stream_c_period_cycles, L 8 / 4  4         5 / 5 (fail)    4 / 4           4 / 4
stream_e_quad_rate_pct, L 8 / 4  100       85 / 85 (fail)  100 / 100       100 / 100
stream_f_quad_rate_pct, L 8      100       96 (fail)       100             100
stream_f_period_cycles, L 4      8         9 (fail)        8               8
stream_g1_quad_rate_pct, L 8/4   100       100 / 97        100 / 100       100 / 100
stream_g2_quad_rate_pct, L 8/4   100       99 / 97         100 / 100       100 / 100
===============================  ========  ==============  ==============  ==============

The other workload figures are the same in every column: block rate 100
and 50, latency 12 and 13, quad rate 100, mixed stream 4 and 8 cycles,
light stream and streams A and B 4 cycles (eight and four lanes). The
refused-last-block cases of the packing run (one fully covered transfer,
and three back to back, at sample count 8) deliver their last quad within
the bound of 30 and 62 cycles at eight lanes (31 and 63 at four). Every
run passes at both lane counts on ``16be685``. On ``db279e8`` run axi with
seed 6 fails at eight lanes on its own stimulus check: no transfer was
accepted on a register write's commit edge (none of the quads was wrong).

The alternating streams of review R37 (commit ``1c05a3d``) and the axi
run's aimed commit-edge rounds (commit ``b0cdf7b``) were added after
``db279e8``. On ``b0cdf7b`` every run passes at both lane counts (11 of
11), and sign-off's function checks (``--only
lock,design,bench,coverage,mutants`` on ``b0cdf7b``, eight lanes) pass:
bench 14 of 14, coverage 3 of 3, and 50 of 51 drawn mutants caught with
one judged equivalent (a carry term of ``u_column_launch_c3``'s base
adder). The alternating streams against the collector, pass merge and
skid of ``16be685``, in a scratch build of the same bench at -O0:

=========================================  ========  ==============  ==============
Figure (workload run)                      Required  ``16be685``     ``b0cdf7b``
=========================================  ========  ==============  ==============
stream_w12_period_cycles, L 8 / 4          4         4.50 / 4.50     4 / 4
stream_w16_period_cycles, L 8 / 4          4         4.50 / 4.50     4 / 4
stream_p2_period_cycles, L 4               8         8.50            8
stream_p2_quad_rate_pct, L 8               100       100             100
stream_h_quad_rate_pct, L 8 / 4            100       97 / 97         100 / 100
=========================================  ========  ==============  ==============

The periods on ``16be685`` are means (4 to 5 and 8 to 9 cycles), and H
delivered 1,560 of 1,600 quads in its window (3.90 quads a cycle). The
axi run with seed 6 at eight lanes, which missed on ``db279e8``, reaches
both commit-edge cases after 4 aimed rounds, and fails as before when
the rounds are bounded to 0.

The port comparison of ``e9af7c5`` with ``db279e8`` (``tb/run_compare.sh``,
200,000 cycles with each of seeds 1 to 3) found no mismatch at four lanes
or at eight lanes, so the per-lane survive term changes no port. A
comparison of ``16be685`` with ``8e19d22`` is no check of
the buffer change, since the cycles in which blocks are admitted move: it
reads 109,146 mismatches at four lanes. The bench's scoreboard checks the
order and content of every quad instead.

Synthesis gives 45,280 cells and 7,593.4 um² on ``8ee10b1`` (44,345 cells
on ``db279e8``, 40,144 on ``8e19d22``), under the size limit of 48,000.

Tile T21
========

T21 rebuilt the tile from synthesis to GDS and its views on an empty
build folder at commit ``8e19d22``, eight threads (the tile's RTL and flow
of T19). Its sign-off gives SIGNOFF PASS with 27 checks passing: setup
+9.4 ps at SS, hold +8.5 ps at FF, 21,360 cells, 7.41 mW, the figures of
T19.

P37
===

P37 is the top of ``db279e8`` from synthesis through placement on T21's
views, eight threads (44,345 cells synthesized). Placement ends at
-141.5 ps, TNS -46,418.1 ps, 1,112 endpoints failing after repair, at 75%
of the strip's area. Two classes lead. The sample increments' multiplier
runs 24 cells deep from ``transfer_edge_a_q`` into
``u_sample_increments.increment_complement_q[405]`` (-141.5 ps); its RTL
is unchanged since P36, whose placement ended at -10.5 ps. The stall
decision's new survive term runs from
``u_collector.aligned_lane_enable_next[0]`` through the lane enables'
fan-out to the masks, each quad's OR and the OR of the quads to
``setup_ready_q`` (-130.1 ps). Two of its stages, at the ends of long
nets, take 166.5 ps and 216.3 ps:

::

   57.1   57.1 ^ u_collector.aligned_lane_enable_next[0]$_DFF_P_/QN
  166.5  294.4 v _44936_/Y (AO221x1_ASAP7_75t_SL)
  216.3  704.1 v _64390_/Y (OR4x1_ASAP7_75t_SL)
   84.4  951.1 ^ _65574_/Y (OA211x2_ASAP7_75t_SL)
             -130.1   slack (VIOLATED)

P37 was stopped in its tree stage, since both causes change the netlist.

P38
===

P38 is the top of ``8ee10b1`` (the per-lane survive term and a synthesis
target of 450 ps for the increments' cone) from synthesis through
placement, four threads, and on through the tree and global route stages
at four threads. Placement ends at -119.4 ps, TNS -20,958.7 ps, 758
endpoints failing after repair (P37: -141.5 ps, -46,418.1 ps, 1,112), at
76% of the strip's area. ``setup_ready_q`` is off the list of failing
paths. The front end leads: ``transfer_edge_a_q`` to ``feed_base``
(-119.4 ps, a path that the global route stages of P31 to P33 read at
-44.0 to -81.0 ps) and the increments' cone (-114.8 ps).

The tree stage of P38 (four threads) took 2 h 13 min (08:50 to 11:03
UTC). Before its repairs, on placement parasitics with propagated
clocks, it read -634.0 ps of setup at SS from ``core_rst_n_q`` through an
INVx1 with 658.4 ps of slew into the enables of the column launch's clock
gates. It kept 2,141 clock buffers and inverters from repair, buffered
1,039 nets and put in 1,399 hold buffers for 1,270 endpoints, and ends
at:

============  ============  =============  ===========  ============
Scene         Setup WNS     Setup TNS      Hold WNS     Hold TNS
============  ============  =============  ===========  ============
slow          -351.5        -153,663.1     -10.8        -32.4
shift_slow    +8,521.1      0.0            -13.9        -36.1
shift_fast    +8,774.2      0.0            -40.9        -6,134.5
func_fast     +43.2         0.0            -40.9        -6,140.5
============  ============  =============  ===========  ============

Every leading setup path is R29's: from ``u_collector.skid.skid_full_q``
through the skid's select of the offered survive flags, the row
compaction, the pair positions, the tail distance and the admission into
the enables of the buffer's twelve group gates (-351.5 ps at
``group_slots[6]``), about 1,050 ps of logic, 24 cells deep, launched at
501.9 ps and captured at the gate at 377.0 ps:

::

  501.9  501.9   clock network delay (propagated)
   43.8  545.7 v u_collector.skid.skid_full_q$_SDFF_PN0_/QN
   86.9 1476.2 ^ u_collector.buffer.group_slots[11].group_enable_select/Y (AO22x2_ASAP7_75t_R)
   17.6 1554.2 ^ u_collector.buffer.group_slots[11].group_gate/ENA (ICGx2_ASAP7_75t_SL)
  377.0 1265.8   clock network delay (propagated)
             -350.2   slack (VIOLATED)

The six row groups read -90.1 ps at the same enables on P36's global
route. A group's enable needs only whether the group lies within the
block's n pairs from the tail and whether the block fits, and both follow
from n, which can be formed a cycle ahead from the survive flags'
inputs and held with them (and with the skid's block), instead of from
the pair positions that the data selects need. Commit ``b0f82dc``
makes that change. Its port comparison with ``b0cdf7b``
(``tb/run_compare.sh``, 200,000 cycles with each of seeds 1 to 3) finds
no mismatch at four or at eight lanes, every bench run passes at four
lanes, and the top synthesizes to 45,720 cells and 7,637.4 um².
Sign-off's function checks on ``735d88d`` (its RTL) pass with the same
workload figures: bench 14 of 14, lines 273 of 273 and branches 105 of
105 covered, 30 of 30 and 20 of 20 control mutants caught with one
proved equivalent. It has no layout. P38's global route stage started at 11:19 UTC and was stopped at
11:32 UTC, since it could not end before the landing.

P39 and P40
===========

Two placements of ``b0cdf7b`` with one more synthesis target each, eight
threads, judged at placement and not continued.

P39 gave the precompute base register (``feed_base*``) a cone target of
450 ps (45,756 cells). It placed at -153.3 ps, TNS -31,682.3 ps, 900
endpoints failing: the increments' cone (-153.3 ps, from
``transfer_edge_b_q[87]``, whose 131 ps slew and fan-out buffers take
295 ps before the first gate), ``setup_ready_q`` (-143.0 ps) and
``feed_base`` (-127.1 ps) lead. The target did not help, and the spread
between P38 and P39 shows how far placement alone moves these paths. The
path into ``setup_ready_q`` now starts at a column 3 alignment register
and spends about 170 ps in wire buffers across the collector, about
390 ps in six levels of OR4 and OR5 cells, and about 130 ps in wire
buffers to the register:

::

  107.6  107.6 v u_collector.column_align[3].mask_align.row2_delay_q[31]$_DFF_P_/QN
   61.8  274.5 v wire4005/Y (BUFx12f_ASAP7_75t_R)
   96.4  370.9 v _65733_/Y (OR4x1_ASAP7_75t_L)
   90.2  461.1 v _65734_/Y (OR5x1_ASAP7_75t_R)
   55.3  694.1 v _65766_/Y (OR3x2_ASAP7_75t_SL)
   32.7  957.6 ^ wire1089/Y (BUFx4f_ASAP7_75t_SL)
             -143.0   slack (VIOLATED)

P40 gave the cones of ``setup_ready_q`` and the stall register a target
of 400 ps instead (45,782 cells). It placed at -136.8 ps, TNS
-64,494.4 ps, 1,475 endpoints failing: the increments' cone leads again
(-136.8 ps, from a sample offset register), and ``setup_ready_q`` reads
-113.3 ps from the row 3 mask pins of tile ``u_tile_r0_c3``, which feed
the term without a register at the top. Neither target improved on P38,
so the flow keeps P38's settings. Across P37 to P40 the same three path
classes (the increments' cone, ``feed_base`` and ``setup_ready_q``) lead
at -113 to -153 ps, and their order changes from run to run.

Not run
=======

P38 did not finish its global route stage, so the congestion over the
new buffer and every routed figure are unknown for this RTL. P37 to P40 are single placements, and the spread between them
(about 40 ps on the leading paths) is larger than the effect of each
synthesis target tried. No layout from ``274b096`` on has been routed to
the end or signed off. The eight-lane bench of ``b0cdf7b`` was run by
sign-off's function checks; gate simulation, equivalence and the top's
size check, which need a netlist of the final stage, have not run on
this RTL.
