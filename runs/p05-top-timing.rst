.. ----------------------------------------------------------------------
.. p05-top-timing.rst
.. Top placement runs P05 and P06
.. ----------------------------------------------------------------------

====================================
Run P05 and P06: top placed timing
====================================

Both runs place the top on tile views written from the placed tile (run
T05 rebuilt, ideal clocks and estimated parasitics), so their figures are
estimates. Timing is at SS in ``func`` with ``scan_en`` held at 0, scan
flops, clock gates, 5% OCV and 25 ps uncertainty, with ideal clocks.

P05 rebuilt P04's RTL from a clean build. Its failing endpoints fell into
the groups of the next table, read from ``report_checks -format end``.

===============================  =========  ==========  ================================
Endpoints                        Count      Worst (ps)  Cause
===============================  =========  ==========  ================================
``scan_out``                     8          -340.0      row 3 tile to the west pins
``launch_base_q``                134        -188.0      base adders, then wire to column
``quad_data`` output register    155        -106.1      packer crossbar
``quad_valid`` ports             4          -103.0      lane valid ANDed with the reset
``first_half_q``                 30         -102.7      increment adder, shared load
``precompute_origin_q``          14         -101.5      edge setup behind a wire buffer
``launch_increment_q``           28         -82.2       increment adder, shared load
===============================  =========  ==========  ================================

The launch base path ran from ``s1_origin_q`` through a 42-bit adder and
then across the strip to the column bands, up to 290 um from the west end.
S1 now forms all four column bases, as one carry-save level and one
carry-propagate add each, and the registers under the columns take them
by wire alone. ``quad_valid`` and ``axi_phase`` now leave registers of
their own, loaded one cycle ahead with the same value, and every scan chain
ends on the top flop nearest its ``scan_out`` pin (0.3 to 1.4 um away in
P06). Timing repair may use SLVT cells, while synthesis still maps to RVT
and LVT, so that SLVT stays on failing paths only. The top bench passed
11 of 11 runs on the new RTL, and ``signoff run --only
lock,design,bench,coverage,mutants`` passed all five steps (mutants 2 of 2
items, coverage 3 of 3).

The runs are compared in the next table.

====  ======================================  ==========  ===========  =========  ======  ========================
Run   Change                                  WNS (ps)    TNS (ps)     Hold (ps)  SLVT    Cells (synth / placed)
====  ======================================  ==========  ===========  =========  ======  ========================
P05   P04 RTL, clean rebuild                  -340.0      -15,896.0    +17.2      0%      37,225 / 42,863
P06   column bases in S1, registered ports,   -20.5       -374.6       +20.9      2.9%    38,288 / 44,267
      chain ends, SLVT in repair
====  ======================================  ==========  ===========  =========  ======  ========================

P06's remaining endpoints are the packer crossbar into ``quad_data``
(27 endpoints, worst -20.5 ps), ``transfer_valid_q`` (-19.6 ps), the block
offset (-15.3 ps), the Booth partial products (-11.1 ps), four column bases
in S1 (-8.3 ps) and the increment halves (-7.2 ps). The flow's own figure,
with ``scan_en`` free, is the same -20.5 ps. The trial global route of this
placement is run S01.
