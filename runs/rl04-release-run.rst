.. ----------------------------------------------------------------------
.. rl04-release-run.rst
.. Release run RL04: the change stage to iteration 10
.. ----------------------------------------------------------------------

=====================================================
Release run RL04: the change stage to iteration 10
=====================================================

What was run
============

RL04 is one call of ``make signoff`` in the clone of RL01 to RL03, on
commit ``1283d5f`` (the change stage's router up to iteration 10, as in
run E03, and the locked die area goal), from 02:18 to 04:13 UTC on
26 December. A dry run of the stage hashes showed every stage up to the
top's route stage unchanged from RL03, so the top's change and final
stages, the sign-off of both levels and every own check ran. It is the
last release run of the shared launch set, whose strip is 75.60 um.

=========================  ======  ========  =====================================
Step                       Result  Time (s)  Notes
=========================  ======  ========  =====================================
layout_mauke_tile          pass    40        every tile stage up to date
layout_mauke_fr            pass    2,887     change and final stages
signoff_mauke_tile         pass    280       SIGNOFF PASS
signoff_mauke_fr           pass    1,902     SIGNOFF OPEN (the command's exit
                                             status is 0 when every open item
                                             is listed in signoff/pending)
scan_shift_mauke_tile      pass    27
scan_shift_mauke_fr        pass    412
reset_four_state           pass    7
flat_timing                fail    1,297     setup and hold, see below
check_die                  fail    26        starting utilization only
ir_sum                     pass    0
=========================  ======  ========  =====================================

Results
=======

The change stage's router ended after iteration 10 with 694 violations,
the count that E03 gave on the same route. The top's sign-off, against
RL03, is given in the next table.

=================================  ==============================  ==============================
Item                               RL03                            RL04
=================================  ==============================  ==============================
Router violations                  2,095 (775 shorts)              694 (394 shorts, 338 on M3)
LVS traced shorts                  125                             28
DRC markers (272 of 1,360 windows)  122 in 11 rules                 28 in 5 rules
Setup, SS func                     -104.4 ps, 88 endpoints         -98.6 ps, 88 endpoints
Hold, FF func / FF shift           -24.9 / -49.6 ps                -26.2 / -51.0 ps
Clock slew, TT                     145.5 ps, 60 pins               145.5 ps, 60 pins
Pins over the slew limit, SS       1,036                           1,042
Die area goal                      not in the limits               132,526 um² against 115,400
=================================  ==============================  ==============================

Sign-off's lines::

  OPEN  routing      4 of 28 items passed, 1476 s
  OPEN  drc          3 of 8 items passed, 1894 s
  OPEN  lvs          6 of 7 items passed, 570 s
  OPEN  slack        22 of 30 items passed, 205 s
  SIGNOFF OPEN mauke_fr (not signed off): 22 passed; open: routing, drc,
  lvs, slack, clocks, electrical, goals

Flat timing fails die setup (-98.6 ps SS func; top to row 0 -65.9 ps,
``launch_increment_q[72]`` to column 3, 416 of 4,840 endpoints) and die
hold (-29.4 ps SS func); every tile-to-tile class passes. The remaining
router violations are in the collector, most of them M3 shorts between
signals and the grid's rail-to-M7 via stacks, as in RL03. The figures in
``runs/signoff.csv`` stay RL03's: RL04's record check passed against them,
and no recording run was made.
