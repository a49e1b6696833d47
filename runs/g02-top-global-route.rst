.. ----------------------------------------------------------------------
.. g02-top-global-route.rst
.. Global route stage of the top on its own tree, runs G02 and G03
.. ----------------------------------------------------------------------

=================================================
Runs G02 and G03: the top's global route stage
=================================================

Both ran ``flow/common/global_route.tcl`` with four threads and ten rounds a
route, on the tree stages C06 (G02) and C07 (G03) of
``runs/c02-top-own-tree.rst``. G01, on C04, is in that record.

G02
===

The first route of the stage left 1,382 overflows (M2 751, M4 303, M6 221),
and ran 11 minutes. ``repair_design`` then put 921 buffers on 633 long nets
along their Steiner trees; 13 of them stood over tiles, farther from a row
than the legaliser's reach (500 sites, 100 rows), and the stage stopped with
DPL-0036. The stage now takes the legaliser's reach from the level
(``route_max_displacement``, 120 um at the top).

G03
===

G03 ran on C07 in a build folder of its own (the tree stage and this stage
run by hand with the committed scripts of 66f24e0, ``FLOW_BUILD`` set), so
that the main build kept C06 meanwhile.

The stage's first route, from its ``global_route_initial_layers.txt``, is
given in the next table.

======  ==========  ========  ========  ========
Layer   Resource    Demand    Usage     Overflow
======  ==========  ========  ========  ========
M2      1,208,216   356,765   29.5%     716
M3      1,580,465   671,869   42.5%     65
M4      1,305,026   566,759   43.4%     330
M5      1,210,064   457,604   37.8%     37
M6      900,878     308,431   34.2%     243
M7      827,861     92,770    11.2%     19
Total   7,032,510   2,454,198 34.9%     1,410
======  ==========  ========  ========  ========

The map (``doc/images/mauke_fr_route_congestion.png``) shows the overflow in
a band along the strip's top edge under row 0's columns 0 and 1, where the
tiles' south pins meet the strip, and in vertical stripes over the west half
of the strip.

Timing on the first route, before repair (``scan_en`` free, as the stage
reports): setup -665.6 ps at SS, hold -442.9 ps. The shared launch set's
nets to column 3 led: one repeater stage from ``launch_edge_a_q[45]`` to
``u_tile_r0_c3/northbound_in_edge_a[45]`` took 1,064 ps, on a route with no
repeater along 300 um. ``repair_design`` put 918 buffers on 619 nets. Setup
repair with ``scan_en`` at 0 then ended at -206.5 ps, TNS -25,041.7 ps, 1,077
endpoints failing, led by the tiles' ``stall`` pins; 274 buffers, 2,588
cells resized (2,085 of them to a faster threshold voltage).

Hold repair (``scan_en`` free) started from 1,816 endpoints at -172.0 ps.
After 520 iterations (34 minutes) it read -135.1 ps, TNS -25,873 ps; after
1,970 iterations (about 95 minutes) -111.0 ps, TNS -9,610 ps; after 2,200
(about 115 minutes, its last report) -111.0 ps, TNS -2,853 ps, the worst
endpoint still a scan input of the collector's alignment registers
(``column_align[1].mask_align.row2_delay_q[7]``). The run was stopped there,
unfinished, so G03 wrote no database: the stage's own repair at the top
takes longer than the rest of a session, and the hold misses it works on
are scan links between clock groups.

Clock and ``stall`` on global route parasitics
==============================================

A probe session routed C07 globally with no rip-up rounds and compared the
two estimates, without derates:

==========================  ==========  ==============
Pin                         Placement   Global route
==========================  ==========  ==============
``clock_column_0/Y``        205.4 ps    222.3 ps
``clock_trunk_0/Y``         271.3 ps    288.9 ps
tile ``clk`` pins           317.4 to    337.7 to
                            318.4 ps    338.3 ps
``u_tile_r1_c2/stall``      956.9 ps    1,012.0 ps
==========================  ==========  ==============

The clock's H-trees stay within the top's 345 ps share on the global route.
The ``stall`` tree takes about 425 ps from the ``stall`` register to the
tiles, against about 500 ps that the tiles' setup (111 ps at the pin) leaves
after a register at the mean arrival; with the 5% derate and the route's
detours the tiles' ``stall`` pins fail. Moving the ``stall`` register to the
root of its tree, or one register a column at the column roots (an RTL
change), is the next step; neither is made yet.

Not run: the rest of G03 (the last full route and its reports), detailed
routing, the change stage, GDS and the top's sign-off.
