.. ----------------------------------------------------------------------
.. s01-strip-route.rst
.. Trial global routes of the top for the strip height
.. ----------------------------------------------------------------------

========================================
Runs S01 to S04: strip height trials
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
=====  ===================================================  ==========  ===========  ======================

A 71.28 um strip (70 um on the 2.16 um grid) stopped in the grid stage
(PDN-0179), because an M8 supply strap then falls into the 4 um margin above
row 3, where the M7 straps are cut by the tiles' halos. 66.96 um keeps the
M8 pattern clear of that margin, as 54 um did.

The taller strip halved the overflow, and widening the front-end and
collector rectangles from 95 and 100 um to 130 um each, with 15% of M3 to
M7 held back as on the tile, removed a further quarter. The placement picture
of S03 shows why the rest stayed: the placer still packs the logic of each
cluster into a blob at the target density of 0.62 beside its registers, and
the east half of the strip stays nearly empty. Run S04 lowers the target
density for the whole strip.
