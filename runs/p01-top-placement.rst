.. ----------------------------------------------------------------------
.. p01-top-placement.rst
.. Top placement runs P01 to P03
.. ----------------------------------------------------------------------

==================================
Run P01 to P03: top through placement
==================================

The top was synthesized with the tile as a black box and placed on tile
views from the tile's placement, so every figure here is an estimate. Timing
is at SS in ``func`` with ``scan_en`` held at 0, scan flops, clock gates,
5% OCV and 25 ps uncertainty, with ideal clocks.

Timing-driven global placement aborts inside OpenSTA on this design
(``RequiredCmp::requiredsSave``, signal 6), and routability-driven placement
diverges because the tile abstracts block the whole grid under the tiles
(GPL-0305 after 5,000 iterations). The top is therefore placed
wirelength-driven, and timing is repaired after it. Hard placement regions
for the register groups did not converge (overflow rising from 0.57 to
0.72), so the groups are spread over their rectangles and held during global
placement instead.

The runs are compared in the next table.

====  =========================================================  ==========  ============  ========
Run   Change                                                     WNS (ps)    TNS (ps)      Hold (ps)
====  =========================================================  ==========  ============  ========
P01   first run, older synthesis settings (rippled adders)       -820.8      -554,935      +15.4
P02   Kogge-Stone adder map and the project's ABC script         -425.0      -260,052      +16.2
P03   320 ps slew limit, fanout limit 16, register groups held   -296.9      -217,501      +18.2
P04   precompute stage in the front end, routed tile views       -228.3      -38,739       +17.0
====  =========================================================  ==========  ============  ========

P02 failed on the stall and core reset nets to the 16 tiles, which repair
left unbuffered (2.3 ns of slew at ``u_tile_r3_c3/stall``) because the tile
models carry no slew limit, and on the ``scan_en`` tree. P03's worst groups
were all logic depth (gates take 45 to 90 ps each at SS): the setup port
through a 33-bit negation (-285 ps), the launch column-base adders (-297 ps),
the block-origin sum (-257 ps), the Booth rows (-250 ps) and the packer
loop (-254 ps). The first four were moved into a new precompute stage of
the front end (run P04). A restructured packer that held the survivor ranks
in registers was tried at synthesis: it gained 27 ps on the crossbar but
lost 28 ps on the flag loop and added a 73 ps-slack path from the alignment
registers under the columns, so it was not taken.

The top's trial global route for the strip height (R7) was stopped at
congestion iteration 27 of 30 without a result, so the strip height of
54 um is not yet confirmed. A count of nets across vertical cuts gives
1,726 at the column 0/1 boundary and up to 3,450 inside the front-end and
collector clusters, against about 2,510 usable horizontal tracks in a 54 um
strip, which points to overflow at the clusters.

P04 read the views of the routed tile (run T06) and the RTL with the
precompute stage. TNS fell from -217.5 ns to -38.7 ns, but the worst groups
still miss: the launch column bases (122 endpoints, -228.3 ps), the packer
crossbar into ``quad_data`` (207, -192.0 ps), the increment halves (45,
-140.6 ps), the ``quad_valid`` and ``axi_phase`` outputs (-132.9 and
-108.6 ps against their 400 ps budget) and the precompute origin
(-101.5 ps). The column bases and the increments now miss by wire more
than by logic: their registers sit at the west end and drive loads spread
over the strip's width. The packer's depth is unchanged. These are the
next RTL and placement changes.

``signoff run --early`` on P03 failed only on the shift-mode port items,
which the configuration did not yet cover.
