.. ----------------------------------------------------------------------
.. t01-tile-placement.rst
.. Tile placement runs 1 to 5 at 888.8 ps
.. ----------------------------------------------------------------------

=====================================
Run T01 to T05: tile through placement
=====================================

The tile was taken from synthesis through detailed placement five times,
at SS in ``func`` with scan flops, clock gates, 5% OCV and 25 ps setup
uncertainty (ideal clocks). Every fix was in the flow; the RTL was not
changed for timing.

Run T01 missed by 458 ps. The worst path ran from the base register
through the row-step adder to ``northbound_out_base[41]``, which Yosys had
built as a ripple carry with its default adder map. The second group ran
from the base register through the pixel base and the sign test to the
mask flops (-279 ps). T02 mapped adders onto a Kogge-Stone prefix
structure (``synth_adder_map``).

Run T03 missed by 182 ps, all on ``northbound_out_base``. ABC maps every
cone to one delay target and does not see the 320 ps output budget, so it
had turned the row-step cone back into a chain during area recovery. T04
added the project's own ABC script (``flow/common/abc_delay.script``) and
mapped the fan-in cone of ``northbound_out_base`` first, at its own 300 ps
target.

Run T04 missed by 133 ps because ``scan_en`` was buffered as a chain 24
buffers deep. T05 set a fanout limit of 16 in the flow.

The table below gives the figures of each run (``build/mauke_tile/reports``).

====  ==========  ==========  =========  ================  ==============================
Run   WNS (ps)    TNS (ps)    Hold (ps)  Cells (synth)     Cause of the worst path
====  ==========  ==========  =========  ================  ==============================
T01   -458        -19,397     n/a        20,317            ripple row-step adder
T03   -182        n/a         n/a        20,317            row-step cone remapped to a chain
T04   -133        n/a         n/a        21,360            24-deep ``scan_en`` buffer chain
T05   -5.0        -13.0       +34.1      21,360            row step to ``northbound_out_base``
====  ==========  ==========  =========  ================  ==============================

T05 placed 25,011 cells (3,009 um2, 60% of the core) in a 89.424 x 59.400 um
outline at a starting utilization of 52.35%, with two scan chains of 668
flops and no SLVT cells. Its worst path is below. The remaining -5 ps is
within the 5% of the period that placement is held to; the row-step output
is the path to watch after the clock tree, because its budget of 543.8 ps
inside the tile is set by the 320 ps output delay.

::

   Startpoint: northbound_out_edge_b[66]$_DFF_P_
   Endpoint: northbound_out_base[114] (output port clocked by core_clk)
    105.2  105.2 ^ northbound_out_edge_b[66]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     71.2  176.4 ^ place4500/Y (BUFx2_ASAP7_75t_R)
    ...
     55.0  547.9 ^ output6104/Y (BUFx2_ASAP7_75t_R)
   -320.0  543.8   output external delay
             -5.0   slack (VIOLATED)

Not checked in these runs: shift mode (OpenSTA passes no edge through a
clock gate whose test enable is held at 1, so the flow times ``func``
only), hold with a built clock tree, and routing.
