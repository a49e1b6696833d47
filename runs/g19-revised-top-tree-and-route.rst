.. ----------------------------------------------------------------------
.. g19-revised-top-tree-and-route.rst
.. Tree and global route of the revised top at 47.52 um
.. ----------------------------------------------------------------------

=============================================================
Runs G19 and G20: tree and global route of the revised top
=============================================================

What was run
============

G19 built the top's tree and global route stages
(``make build/mauke_fr/global_route.odb``, four threads) on the placement
of run O07: the column launch RTL, the 47.52 um strip, each column's mask
alignment chain under its pins and the increment cones at 300 ps (the
files of ``7e54ba8`` with the strip at 47.52 um). The trial route of that
placement had left 408 overflows.

Tree
====

The top's tree now has 13,196 core_clk sinks (8,672 in RL03), since each
column's launch and stage registers hang on that column's tap. The
balance added 949, 423 and 8 delay buffers in its three passes, and its
second balance on the global route took 552 out again. The stage's
legalization of the tree's cells raised the placement's wirelength by 20%
(887,992 to 1,065,999 um). The stage's own report on placement
parasitics at SS::

  clock      corner    sinks     min ps    mean ps     max ps
  core_clk   slow      13196       89.9      470.4      555.1
  core_clk   fast      13196       59.6      274.5      320.9

The minimum is the divider on its early tap, which is left out of the
balance (specification, section 10).

The stage's hold repair, on placement parasitics with ``scan_en`` free,
found 4,029 endpoints short of hold and inserted 9,625 hold buffers
(RSZ-0064: not all repaired), where the shared launch set's trees took
4,032 to 4,499. 5,105 of them stand at x = 0 to 120 um (a count of the
``hold*`` cells in the stage's database by 40 um of x). The worst paths in
its report are scan links in the front end, for example
``precompute_origin_q[65]`` to ``sample_count[3]``'s scan input
(-156.4 ps) and the Booth digit registers' links into the AXI registers,
whose tree arrives later.

Global route
============

The stage's first route ended with 81,522 overflows, where the trial
route on the placed netlist had left 408::

  Layer         Resource        Demand        Usage (%)    Total Overflow
  M2              968062        381526           39.41%    24694
  M3             1320546        611116           46.28%    19112
  M4             1076207        486911           45.24%    14173
  M6              740665        323325           43.65%     9529
  Total          5784566       2375082           41.06%    81522

Of its 19,192 congested gcells, 17,891 lie at x = 0 to 120 um, under the
front end and column 0, and reach up to y = 100 um, over column 0's row 0
tile. The named nets in them are led by the column launches' increment
registers (``north_increment``, 16,364 mentions), the feed's increments
(15,026) and column 0's stage registers (9,267), then column 0's base and
alignment nets. Column 0's band and the front end share the first 100 um
of the strip: the front end's increment stage, column 0's 2,259 band
registers and, after the tree stage, their delay buffers, gate copies
and more than half of its hold buffers.
The trial route did not see the tree stage's cells or its legalization.

The stage's repair was still at its first iteration over 88,644 nets 12
minutes later, and the stage would stop on its overflow limit of 0
(review R7) in any case, so it was stopped at 06:26 UTC without a
database. Its setup and hold figures time both modes
with ``scan_en`` free and were not read.

G20 at 51.84 um
===============

G20 repeated the two stages on O09's placement (51.84 um, 8 trial
overflows), from 06:26 UTC. Its tree stage found 4,632 endpoints short of
hold and inserted 10,039 hold buffers, and the legalization after that
repair raised the wirelength by 20%, as in G19 (the legalizations before
it moved 0 to 1%). The stage's first route ended with 63,828 overflows;
17,387 of its 17,676 congested gcells lie at x = 0 to 120 um, and the
named nets in them are again led by ``north_increment`` (21,356),
``feed_increment`` (15,206) and column 0's stage registers (11,034). Four
more strip steps than G19 changed the count little, so the tree stage's
hold repair, not the strip height, sets it. G20 was stopped at 07:16 UTC,
at the start of the stage's repair, without a database.

What follows
============

The west end needs room before the strip height can be judged at global
route: hold fixed where the skew is made (scan links ordered by tap, with
lockup latches where a chain passes between trees whose arrivals differ,
and the front end's feed registers against column 0's tap, review R18),
the increment stage and the feed's drivers placed east of column 0's band,
fewer delay buffers on the column taps, and the trial route run after the
tree stage rather than before it. No height was judged at
global route in this session.
