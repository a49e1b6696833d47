.. ----------------------------------------------------------------------
.. o01-outline-attempts.rst
.. The strip at the outline's 32.40 um and above
.. ----------------------------------------------------------------------

=====================================================
Runs O01 to O08: the strip at the outline and above
=====================================================

Why
===

The sign-off goals hold the die to at most 115,400 um², which leaves a
32.40 um strip under the array (specification, section 8.3). RL03's strip
was 75.60 um, set by the shared launch set's 1,589-track cut. The column
feed and column launch (specification, section 2.2) cut the feed along the
strip to 670 bits, at the cost of four copies of the launch and stage
registers. These runs judge each strip height at placement and with the
trial global route of ``flow/mauke_fr/strip_route.tcl`` (ten rounds, no
repair, ``make strip-route-mauke_fr``).

What was run
============

Each run placed the top from its floorplan on, in a worktree with four
threads, on the tile views of RL03's tile (unchanged since T10).

- O01: the RTL of ``8e3a488`` (shared launch set) and its flow at
  32.40 um.
- O02: the column launch RTL (``7ea3a12``) at 32.40 um, launch registers
  grouped by the row 0 tile that they drive and stage registers by the
  launch register that they feed, column bands 14 um high, the front end
  190 um wide and the collector's rectangle 100 um east of the centre.
  Global placement at the stage's density of 0.62 did not converge
  (overflow 0.83 after 5,000 iterations, GPL-1010), because the bands'
  registers alone fill 63% of their area; it was stopped and rerun at
  0.78, which converged after 406 iterations.
- O03 to O06: as O02 at 0.78 and with the survive flags of ``18db911``, at
  38.88 um (52% of the strip at the start for the revised top's cells),
  43.20, 47.52 and 51.84 um.
- O07 to O09: the tighter synthesis target on the column increment
  registers (``550595e``), the whole mask alignment chain of each column
  under its row 0 pins, the collector centred and the front end 100 um
  wide (``7e54ba8``), at 47.52, 43.20 and 51.84 um.

Results
=======

Strip area is the placed cell area outside the tiles after the stage's
repair, against 397.44 um times the strip height. Setup is the placement
stage's own figure with ideal clocks and ``scan_en`` at 0.

=====  ==========  ============  ==========  ==========  ================
Run    Strip (um)  Strip cells   Strip use   Placed WNS  Trial overflow
=====  ==========  ============  ==========  ==========  ================
O01    32.40       8,122 um²     63.1%       -62.2 ps    470,171
O02    32.40       9,476 um²     73.6%       -134.4 ps   224,730
O03    38.88       9,498 um²     61.5%       -193.9 ps   78,638
O04    43.20       9,504 um²     55.4%       -175.4 ps   30,705
O05    47.52       9,505 um²     50.3%       -183.3 ps   4,322
O06    51.84       9,526 um²     46.2%       -183.2 ps   1,012
O07    47.52       9,447 um²     50.0%       -107.9 ps   408
O08    43.20       9,428 um²     54.9%       -131.0 ps   2,401
O09    51.84       9,462 um²     45.9%       -94.0 ps    8
=====  ==========  ============  ==========  ==========  ================

Synthesis gave 5,676.0 um² for the shared launch set and 7,146.6 um² for
the column launch (``make synth-mauke_fr``), 25.9% more, nearly all of it
the 4,500 extra flops of review R15.

At the outline the shared launch set fails outright (O01): the trial route
overflows on every layer across the whole strip and into row 0's tiles.
The column launch halves the overflow (O02) but leaves the strip 73.6% full
after repair, and the overflow fills the strip again. The overflow falls
by about three quarters for each 4.32 um of height. In O06 all 766
congested gcells are horizontal, at x = 220 to 330 um, and the named nets
in them are mostly mask alignment registers (829), row 0's southbound mask
pins (374) and the collector's block mask (292), which cross the strip
twice: from the capture and delay registers in the column bands to the
output registers in the collector's bit slices and back.

The placed setup misses are the ``stall`` pins of the tiles (-193.9 ps in
O03, before the tree stage builds their trees), then the column bases, as
review R17 expected: ``feed_base[8]`` to column 1's ``north_base[2294]``
-140.5 ps (430 ps of wire and buffers, then a 42-bit add of 530 ps), and
``feed_base[22]`` to column 3 -133.8 ps; then the increments into column 3
(-122.4 ps, 605 ps of it in the final adder, which ABC had mapped against
the global 550 ps target) and the packer's output crossbar (-98.7 ps).

With the alignment chains under their columns (O07, O08) the overflow at
47.52 um fell from 4,322 to 408 and at 43.20 um from 30,705 to 2,401, and
the trial route's demand at 47.52 um from 1,992,277 to 1,687,604 tracks.
What is left in O08 lies at x = 160 to 240 um, under the collector, most
of it in the strip's lower half: of the named nets in its 1,695 congested
gcells, 941 are the collector's block mask, which carries each column's
128 aligned bits into the 32 bit slices of the skid and the buffer. That
crossing of quad order into bit order is the collector's own, and the
collector was not changed in these runs.

Fixes that followed
===================

- Bases formed by each column from its own registers (the tile origin on
  the feed in place of S1's base, branch ``column-base``) passed the top
  bench but took synthesis from 47,237 to 50,523 cells (7,591.3 um²),
  beyond the size limit of 48,000, and were not kept. The base paths are
  judged again after the tree and global route stages.
- The fan-in cones of the column increment registers are mapped at a
  300 ps target (``synth_register_cones``); ABC reached 345 ps on them and
  the area rose by 21 um².
- Each column's mask alignment chain, from the capture register to the
  alignment output, stands under the row 0 pin that starts it, so each
  mask bit crosses the strip once (O07, O08).

Not reached
===========

On O09's placement the worst setup paths are the column bases again
(``feed_base`` into column 1's ``north_base[2309]``, -94.0 ps), then the
increments into column 3, now -75.1 ps with the 300 ps cones (-122.4 ps in
O03).

No height at or near the outline routed. The trial route at 51.84 um left
8 overflows (O09); the tree and global route stages at 47.52 um (run G19)
did not hold O07's result, so the height is judged by those stages. The outline's
32.40 um needs the top's cells near 6,700 um² at 52%, where the column
launch needs 7,900 um² at the start of placement. The trial route's
setup figures (-755.9 to -1,410.9 ps) are those of detoured routes and
were not read further. Clock tree, hold and the global route stage were not
run on any of these placements.
