.. ----------------------------------------------------------------------
.. p36-row-groups.rst
.. Buffer groups of one block row, tile T19 and top P36
.. ----------------------------------------------------------------------

========================================================
Runs T19 and P36: buffer groups of one block row
========================================================

Two streams of real triangles still ran at five cycles a transfer after
admission by groups (review R25). In stream A (edges (5, -14, 1891),
(7, -7, -308), (-13, 1, 1741)) block 0 has survivors in quads 1, 2, 3, 6,
7 and 11 and block 1 in quads 4 and 8. After its first beat block 0 kept
a group of eight in each half for quads 7 and 11, and block 1, which
needs two, was refused, waited in the skid and stalled the array. In
stream B (edges (-7, -10, 1580), (-16, -9, 4245), (1, 7, -456)) block 0
has survivors in quads 6 to 14, block 1 in quad 4 and block 2 in quad 0.
Block 0 and block 1 filled the buffer's two block places, so block 2 was
refused although a group was free. The workload run now has both streams
with a required period of four cycles (commit ``e795231``), and both fail
on the RTL of that commit.

The buffer now holds its 24 slots as a ring of six groups of four, one
block row each, takes one group for each row of a block that holds a
survivor, and holds any number of blocks (commit ``274b096``,
specification sections 3.1 to 3.4, review R26). Every group in use holds
a survivor, so the packer's window of four groups offers four survivors
whenever the buffer holds four.

Function
========

Bench runs of the top with Verilator on ``e795231`` (before) and
``274b096`` (after):

===================================  =============  ============
Figure (workload run)                before         after
===================================  =============  ============
stream_a_period_cycles, L = 8 / 4    5 / 5 (fail)   4 / 4
stream_b_period_cycles, L = 8 / 4    5 / 5 (fail)   4 / 4
light_period_cycles, L = 8 / 4       4 / 4          4 / 4
block_rate_pct, L = 8 / 4            100 / 50       100 / 50
quad_rate_pct                        100            100
mixed_period_cycles, L = 8 / 4       4 / 8          4 / 8
max_block_latency, L = 8 / 4         12 / 13        12 / 13
===================================  =============  ============

Every run of both bench builds passes on ``274b096`` (11 of 11 at each
lane count). The function sign-off (``--only
lock,design,bench,coverage,mutants``, four cores) passes with coverage at
100%. Of its 51 drawn mutants 49 were caught, one was judged equivalent,
and one survived: ``lane_slot``'s term for window group 2 of lane 1 held
at 0 (``rtl/mauke_packer.v``, the lane's group select). No stimulus can
reach that term. Every group in use holds a survivor, so the second
survivor of the window always lies in window group 0 or 1, and lane 1
never takes a quad from window group 2. The mutant is listed here as
surviving because no test can kill it; the design was not changed for it.

The review of the plan (R26 to R30) ran its own cycle model on one million
random triangles, each repeated as a stream with ``quad_ready`` high. The
plan left 0.96% of the streams slower than the output could carry them,
where the buffer of R25 left 5.08% and a buffer kept at slot granularity
0.29%. The smallest such stream has a block 0 that keeps three rows of
one quad after its first beat and a block 1 with a survivor in each of
its four rows.

Synthesis gives 47,899 cells and 7,300.1 um² (47,347 and 7,147.3 um² for
P33), under the size limit of 48,000.

Tile T19
========

The tile was rebuilt from the tree stage on with the clock cells kept
from repair (the flow of commit ``43fe533``), eight threads. Its first final
stage stopped:

::

   [WARNING ODB-0383] clkbuf_leaf_22_edge_slice\[0\].bus_clk is marked do not touch and will be skipped in global connections.
   Error: finish.tcl, 30 finish: 234 supply pins unconnected

The tree stage marks clock buffers and inverters dont-touch, and
global_connect passes over such instances. The top connects its tree's
supplies inside its own tree script, so only the tile met it. The final
stage now lifts the flag around its global_connect (commit ``b992696``),
and T19 finished in 2.6 min from the change stage's database. Its
sign-off gives SIGNOFF PASS with 27 checks passing: setup +9.4 ps at SS,
hold +8.5 ps at FF, 21,360 cells, 7.41 mW, the figures of T17 and T18.

P36
===

P36 is the top of ``274b096`` from synthesis through the global route
stage on T19's views, eight threads. Placement (ideal clocks) ends at
-10.5 ps, TNS -85.8 ps (P33: -85.0 ps, TNS -1,171.8 ps), at 75% of the
strip's area.

The tree stage took about 2 h (06:39 to 08:39 UTC, beside the function
sign-off, the bench builds and CI), kept 2,093 clock buffers and inverters
from repair and put in 1,024 hold buffers for 1,074 endpoints. On
placement parasitics it read -388.0 ps of setup at SS, from the ``stall``
register through about 1,070 ps of buffered fan-out to the enable of
``u_collector.column_align[0].mask_align.align_gate_column_0_part_2``.

The global route stage took about 1 h 35 min. Its first route left 2
overflows on M2 and read -531.2 ps at SS (TNS -92,488.8 ps). The setup
repair ran to its bound and ended at -34.2 ps on its own count, at the
enable of ``u_collector.buffer.group_slots[3].group_gate`` (R29's
class), after 82 buffers and 2,494 resized cells. The hold repair then
found 466 endpoints and put in 393 hold buffers. The stage's last route
ended without overflow, and its report reads:

============  ============  =============  ===========  ============
Scene         Setup WNS     Setup TNS      Hold WNS     Hold TNS
============  ============  =============  ===========  ============
slow          -144.0        -4,840.9       -8.6         -21.8
fast          +51.8         0.0            -90.1        -322.4
shift_slow    +8,570.6      0.0            -9.5         -26.3
shift_fast    +8,796.2      0.0            -11.4        -51.7
func_fast     +51.8         0.0            -13.6        -72.2
============  ============  =============  ===========  ============

The fast scene mixes the slow corner's divided clock latency into the fast
one, so its hold figure is not the one that sign-off reads (func_fast
is). The worst setup path runs from the ``setup_valid`` port through
``hold7188``, an HB4 hold buffer of 144.8 ps on the port's net, into the
enable of ``u_sample_increments.u_digits_gate``:

::

   355.0  885.7 ^ input external delay
   144.8 1060.0 ^ hold7188/Y (HB4xp67_ASAP7_75t_R)
    17.6 1281.9 ^ u_sample_increments.u_digits_gate/ENA (ICGx2_ASAP7_75t_R)
              -144.0   slack (VIOLATED)

A probe of the stage's database shows ``hold7188`` driving the whole of
``setup_valid``'s fan-out (four buffers) behind the input buffer, so
every load of the port pays its 144.8 ps. A hold repair bought the hold
of some of those loads with the setup of all of them, where P33 ended at
-79.2 ps. Which stage put the buffer in, and which hold check it served,
has not been traced. The
core_clk figures of the stage's clock report (496.3 ps at SS) include
the divider on the early tap; the skew of the top's registers alone was
not measured on this run. The congestion map of the last route is
``doc/images/mauke_fr_route_congestion.png``.

Not run
=======

P36 was not routed, changed or finished, since its global route stage
ended at 10:15 UTC with too little of the session left for the detailed
route (about 2 h 10 min for P33). It has no
sign-off, flat timing, scan shift or drop sum, and the shift-mode skew
and hold of flat timing that F05 missed are not yet measured on a layout
with the clock cells kept.
