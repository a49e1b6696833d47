.. ----------------------------------------------------------------------
.. t07-tile-closure.rst
.. Tile closure rebuild and ECO trial
.. ----------------------------------------------------------------------

=========================================
Run T07: tile closure rebuild, ECO trial
=========================================

Run T06 left setup at -54.2 ps at SS and hold at +1.7 ps at FF after
routing. Three changes followed from its paths. The block valid budget was
split as 400 ps at the receiving tile and 490 ps at the driving tile,
because the valid feeds the bus clock-gate enables. The clock tree stage now
upsizes each QN-to-Q inverter by the length of its net (INVx3 from 20 um,
INVx2 from 10 um; 483 were sized), because the worst mask path started with
an INVx1 driving 28 um of wire to the south pins (11.6 fF, 149 ps slew).
Global-route repair keeps a 45 ps setup margin. A first rebuild with a
12 ps hold margin placed 880 hold buffers in the south register band and
overflowed by 25, so the hold margin stayed at 6 ps.

The rebuilt tile's figures are given in the next table.

=====================  ===============  ==================  ==========  ========
Stage                  Setup WNS SS     Hold SS / FF        Skew SS     Overflow
=====================  ===============  ==================  ==========  ========
Clock tree             +9.5 ps          +5.2 ps (SS)        21.4 ps     n/a
Global route, final    +20.1 ps         +7.6 / +7.0 ps      16.2 ps     0
=====================  ===============  ==================  ==========  ========

Detailed routing of the rebuild was stopped at iteration 43 of 64 with one
M3 short left since about iteration 21, so this run has no routed figure.

The new ECO stage was tried on a copy of the T06 routed database with the
new constraints (four threads, 33 minutes). Setup repair is limited to
sizing, threshold-voltage and pin swaps, because buffering, buffer removal
and gate cloning stopped with RSZ-0074 on the routed database. Setup at SS
went from -44.7 to +0.8 ps and hold at FF from +1.7 to +6.8 ps, with 94 cells
new or resized, 259 nets rerouted, one DRT-1231 retry, and no router or
antenna violation. Not run: the ECO, finishing, views and sign-off on the
rebuilt database.
