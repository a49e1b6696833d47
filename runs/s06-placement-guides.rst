.. ----------------------------------------------------------------------
.. s06-placement-guides.rst
.. Register order of the strip groups, runs S06 to S08
.. ----------------------------------------------------------------------

=============================================
Runs S06 to S08: register order in the strip
=============================================

After run S05 the congestion report named, in the overflowing gcells of the
front end, the launch increment registers (12,470 gcell crossings), the
increment adders' outputs (11,067) and the S1 base adders' outputs (7,369)
as the largest named nets. Every group was pre-placed in rows by name, so
the launch set and the adders feeding it crossed each other on the way to
the tiles, whose pins are bit-sliced along their south edges.

S06 placed the launch registers (the shared set in the front end and each
base set in its column band) in columns, in the x order of the row 0 pin
that each drives through at most one inverter or buffer (1,080 shared
registers found their pins in column 0, and every base register its pin in
its own column). The edge setup and Booth registers between the transfer
register and the launch set were left to the placer. S06 used tile views of
the placed tile. P09 and its trial route S07 repeat it on the routed tile's
views, and S08 adds the collector's order by mask bit (below).

=====  =================================================  ==========  ==========  ==========
Run    Change                                             Overflow    WNS (ps)    TNS (ps)
=====  =================================================  ==========  ==========  ==========
S05    registers in name order (placed-tile views)        81,647      -13.1       -141.8
S06    launch and base sets in pin order                  36,759      -27.2       -155.1
S07    S06 on the routed tile's views (placement P09)     37,355      -35.2       -141.3
S08    collector in mask-bit order (placement P10)        800         -29.4       -128.8
=====  =================================================  ==========  ==========  ==========

WNS and TNS are placed figures at SS in ``func`` with ``scan_en`` at 0. In
S07 the front end has almost no overflow left (64 below x = 125 um), and
27,905 of the 27,969 overflows on gcells with capacity lie in
the collector, x = 150 to 225 um, where the hottest named nets are the
aligned block masks (15,152 crossings) and the crossbar's lane masks
(3,410). P09's only failing endpoints are eight S1 base registers
(-35.2 ps), which the placer now pulls away from their adders towards the
column bands (the last gate drives 14.6 fF with 162 ps of slew), and nine
output data bits (-3.4 ps).

S08 places every collector register that holds bit b of a quad mask (the
alignment output, the skid, the 24 buffer slots and the output register)
in one column, so that the crossbar's data runs along the column and only
its selects cross the columns. The overflow fell from 37,355 to 800, and
the layers are now used as listed in the next table.

=====  ========  =========  ========  ========  =========
Layer  Use       Overflow   Layer     Use       Overflow
=====  ========  =========  ========  ========  =========
M2     27.7%     427        M3        40.7%     15
M4     41.9%     205        M5        35.9%     7
M6     32.3%     145        M7        8.9%      1
=====  ========  =========  ========  ========  =========

Of the 800, 725 lie in the collector (x = 150 to 250 um) and 73 in the
front end, spread over the strip's height, and one over a tile. P10's
failing endpoints are nine S1 base registers (-29.4 ps), seven tile origin
registers (-4.7 ps) and one output data bit (-0.2 ps). S08's map is
``doc/images/mauke_fr_congestion.png``. The 800 overflows still stop the
global route stage, which fails on any, so the top is not yet routable as
it stands. On the trial route's parasitics, with ``scan_en`` at 0 and no
repair after placement, setup reads -424.7 ps (TNS -27.6 ns): the shared
set into the tiles' ``northbound_in_edge_a`` and ``northbound_in_increment``
pins (-424.8 and -267.8 ps), ``rst_n`` into the tiles (-388.1 ps), and the
S1 bases and the packer loop (-154.9 and -137.7 ps). These are the global
route stage's repair work once the overflow is gone.

S09 repeats S08 with the top's routing keep-outs closing the 0.367 um strip
on each tile's east side that the routed tile's abstract leaves open on M1
to M6 (found by the die check). It ends with 809 overflows (M2 445, M4 187,
M6 150), so closing the strip costs the strip's routing nothing measurable.
