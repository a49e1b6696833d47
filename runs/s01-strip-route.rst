.. ----------------------------------------------------------------------
.. s01-strip-route.rst
.. Trial global routes of the top for the strip height
.. ----------------------------------------------------------------------

========================================
Runs S01 to S05: strip height trials
========================================

The specification derives a strip of 45 to 70 um from the track demand of
the worst vertical cut (about 1,590 horizontal tracks, review R7) and leaves
the height to the top's first global route. Each trial below places the top
on the RTL of run P06 and tile views of the placed tile, then global-routes
it on M2 to M7 (``make strip-route-mauke_fr``, eight threads, ten
congestion rounds, overflow allowed so that the map is written). Timing is
the placed figure at SS in ``func`` with ``scan_en`` held at 0.

Run S01 kept P06's 54 um strip. The router ended with 267,702 gcell-layer
overflows, almost all horizontal (M2 147,779, M4 77,748, M6 31,339), while
M5 and M7 stayed at 39% and 9% use. The congestion report places the
overflow inside the two register clusters, not at the cuts between them:
gcells that overflow horizontally in the front end (x below 100 um) carry a
median of 1.46 times their capacity and in the collector 1.26 times, while
the strip between them and east of the collector hardly overflows. A
further 14,000 overflows lie in gcells of zero capacity along the tiles'
south edges and over the tiles, where congested strip nets were detoured.

=====  ===================================================  ==========  ===========  ======================
Run    Change                                               Overflow    WNS (ps)     Die (um)
=====  ===================================================  ==========  ===========  ======================
S01    P06, 54 um strip                                     267,702     -20.5        397.44 x 311.85
S02    66.96 um strip                                       124,652     -13.1        397.44 x 324.81
S03    clusters 130 um wide, layer adjustments as the tile  95,645      -31.5        397.44 x 324.81
S04    S03 at placement density 0.45                        109,138     n/a          397.44 x 324.81
S05    S02 placement, layer adjustments as the tile         81,647      -13.1        397.44 x 324.81
=====  ===================================================  ==========  ===========  ======================

A 71.28 um strip (70 um on the 2.16 um grid) stopped in the grid stage
(PDN-0179), because an M8 supply strap then falls into the 4 um margin above
row 3, where the M7 straps are cut by the tiles' halos. 66.96 um keeps the
M8 pattern clear of that margin, as 54 um did.

The taller strip halved the overflow. Widening the front-end and collector
rectangles from 95 and 100 um to 130 um each, with 15% of M3 to M7 held back
as on the tile, removed a further quarter, but cost 18 ps of placed WNS. The
placement picture of S03 shows why the rest stayed: the placer still packs
the logic of each cluster into a blob at the target density of 0.62 beside
its registers, and the east half of the strip stays nearly empty. Lowering
the density to 0.45 (S04) spread the blobs and raised the overflow again
(109,138), with a placed WNS of -41.8 ps in the flow's own figure, so the
demand comes from the clusters' wiring rather than from their cell density.
S05 keeps S02's placement with the tile's layer adjustments, which is the
configuration committed, and gives the lowest overflow of the five:

=====  ========  =========  ========  =========
Layer  Use       Overflow   Layer     Overflow
=====  ========  =========  ========  =========
M2     48.0%     41,685     M3        1,846
M4     47.4%     23,285     M5        815
M6     31.9%     13,922     M7        94
=====  ========  =========  ========  =========

The strip height is therefore set to 66.96 um from S01 and S02: the cut
between the clusters, which the specification sized, does not overflow at
either height, and the taller strip lowers the clusters' overflow. The map
of S05 is ``doc/images/mauke_fr_congestion.png``. The top's global route is
not yet free of overflow. What is left lies inside the front-end and
collector clusters, on the horizontal layers, where the registers of each
group are pre-placed in rows by name, so a bus and the logic between two
groups cross each other. Ordering each group by the position of the pins
that it drives (the tile pins for the launch and base sets) is the next
change. The routing of S01 to S05 took 12.5 to 13 minutes each on eight
threads. Not checked: timing after the trial routes, which reads -1.25 to
-2.2 ns because the router detours congested nets over the tiles.
