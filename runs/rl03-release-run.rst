.. ----------------------------------------------------------------------
.. rl03-release-run.rst
.. Release run RL03: make signoff end to end
.. ----------------------------------------------------------------------

==============================================
Release run RL03: ``make signoff`` end to end
==============================================

What was run
============

RL03 is one call of ``make signoff`` (``scripts/signoff.sh``) in the
clean clone of RL01 and RL02, from 20:36 UTC on 25 December to
00:51 UTC on 26 December (4 h 15 min). It was called on ``c3b36fd``; ``5ac67dd``, ``437b495`` and
``8e3a488``, which change only the Change stage section of the top's
``config.tcl`` and the run records, were pulled into the clone while the
top's route stage ran, and the change stage read ``8e3a488``'s settings
when it began at 23:25 UTC. Every stage's inputs are then those of
``8e3a488``: a dry run of the stage hashes in the clone showed every stage
of the tile and the top's stages up to the global route unchanged from
RL02's call on ``1c8b2e1`` (those stages were not run again), and the
top's route stage on.

Every step of the release script ran:

=========================  ======  ========  =====================================
Step                       Result  Time (s)  Notes
=========================  ======  ========  =====================================
layout_mauke_tile          pass    38        every tile stage up to date
layout_mauke_fr            pass    11,777    route, change and final stages
signoff_mauke_tile         pass    181       SIGNOFF PASS (lock not applicable in
                                             the clone)
signoff_mauke_fr           fail    1,456     SIGNOFF FAIL: the open items below
                                             and the record check
scan_shift_mauke_tile      pass    29
scan_shift_mauke_fr        pass    415       eight chains through the routed top
reset_four_state           pass    7
flat_timing                fail    1,354     see below
check_die                  fail    30        starting utilization only
ir_sum                     pass    0         1.312% VDD, 2.062% VSS
=========================  ======  ========  =====================================

The top's layout
================

- Route stage (eight threads, 20:37 to 23:25 UTC): 49,146, 24,530,
  24,747, 7,928 and 4,813 violations after iterations 0 to 4 (R04 on six
  threads: 49,383, 24,081, 24,571, 7,894, 4,604), 1,365 after iteration
  10, 607 after iteration 19 and 496 after iteration 20; no antenna
  violation. Its extracted database read setup -412.8 ps at SS and hold
  -63.4 ps at FF with ``scan_en`` free (the stage's report; the setup
  figure is that of the ``scan_en`` port's paths, which neither of
  sign-off's modes times).
- Change stage (23:25 to 23:50 UTC): setup repair resized 585 cells (53
  up, 532 by threshold voltage) and swapped pins on 40, leaving -37.2 ps
  by its count (``u_collector.skid.skid_gate_part_3/ENA``); hold repair
  put in 294 buffers, leaving -51.5 ps by its count (a shift path into
  ``u_axi_registers.write_word_q[3]``); ``test_mode``'s net got 15
  buffers. With no cell moved, 514 cells were swapped in place with their
  wires kept and 352 were new or resized; 805 nets were routed again. Its
  router counted 20,244, 4,592, 3,702 and 2,090 violations after
  iterations 0 to 3, and did not stop on DRT-1231.
- Final stage (23:50 to 23:53 UTC): GDS with the tile's layout in all 16
  places; 2,090 router violations, no antenna violation, utilization
  71.1% with the tiles, SLVT 6.4% of the top's cells.

The routed top is drawn in ``doc/images/mauke_fr_routed.png``
(``flow/common/gds_image.py`` on RL03's GDS).

The top's sign-off
==================

``signoff run signoff/mauke_fr.toml`` in the release script gave SIGNOFF
FAIL. Passing: design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, power (145.6 mW at TT),
ir (1.82% static drop at most, limit 2%), corners, parasitics, sdc,
constrained, exceptions, levels and goals. Open, each on the pending list
(``signoff/pending`` of the commit that records this run):

- routing: 2,095 violations (775 shorts, 0 opens), 1,904 of them in the
  collector (x 160 to 240 um, y below 80 um).
- slack: setup -104.4 ps at SS in func (88 endpoints; the collector's
  clock gate enable ``u_collector.skid.skid_gate/ENA``), +34.1 ps at TT,
  +47.8 ps at FF; hold -6.8 ps SS, -10.0 ps TT, -24.9 ps FF in func and
  -49.6 ps FF in shift (176 endpoints); output hold in shift -10.4 ps.
- clocks: clock slew 145.5 ps at TT at ``launch_base_q[303]`` (60 ps
  limit, 60 pins over); port skew now passes (38.8 ps at SS against
  44.4 ps; D12: 102.8 ps).
- electrical: 1,036 pins over the slew limit at SS, one over the
  capacitance limit.
- lvs: 125 traced shorts.
- drc: 122 markers in 11 rules on the sampled fifth of the die (D12:
  46,024, of which 43,045 were V6 spacing in the grid's rail stacks).

The record check failed because the figures of ``runs/signoff.csv`` were
D12's (setup -506.6 ps, cell area 9,213.7 um2, and others). The top's
figures were then recorded from a second sign-off run on the same build
(``signoff run signoff/mauke_fr.toml --record``, 00:29 to 00:56 UTC):
SIGNOFF OPEN, 22 passed, the same open items with the same figures, and
the record check not applicable as it wrote ``runs/signoff.csv``.

Against D12 (the last full sign-off, 66.96 um strip): setup from -506.6
to -104.4 ps at SS, hold from -73.6 to -49.6 ps at FF, router violations
from 27,704 to 2,095, traced shorts from 800 to 125, DRC markers from
46,024 to 122, pins over the slew limit from 1,295 to 1,036, and port
skew from 102.8 to 38.8 ps.

Own checks on the routed die
============================

- Scan shift: the top's eight chains of 3,756 flops (30,048 scan flops)
  shift through the routed netlist in Verilator (7,578 cycles, 411 s);
  the tile's two chains pass.
- Four-state reset: passes.
- Flat timing (16 tile netlists with their SPEF and the top's, four runs
  of 316 to 354 s):

  ======================  ==============  ==============  ==============  ==============
  Figure                  func SS         func FF         shift SS        shift FF
  ======================  ==============  ==============  ==============  ==============
  die setup WNS (ps)      -104.4          +47.8           +8,606.0        +8,848.4
  die hold WNS (ps)       -23.7           -24.9           -92.7           -67.6
  top to row 0 setup      -66.9 (408 of   pass            pass            pass
                          4,840)
  R5 setup / hold (ps)    +9.8 / +76.8    +47.8 / +43.6   pass            pass
  R9 holds (ps)           +63.1, +43.4    +21.3, +2.1     pass            pass
  core_clk latest (ps)    549.2           337.9           549.2           337.9
  core_clk skew (ps)      144.3           91.2            166.0           121.5
  axi_clk latest (ps)     507.6           278.4           n/a             n/a
  ======================  ==============  ==============  ==============  ==============

  Every tile-to-tile path (northbound, southbound and scan, in every row)
  and the row 0 to top paths pass. The check fails on die setup and hold
  and on core_clk skew; insertion passes (limits 595 and 714 ps).
- check-die: tiles, channel widths (9.936 um west, 5.40 um between rows,
  4.05 um north), pin facing (15,636 pairs 0 apart), top pins, final
  utilization (29.92% of the strip), SLVT share (6.4% top, 0% tile), no
  top wire over a tile and routing layers pass; the starting utilization
  (21.79%, against 52%) fails.
- Static drop sum: tile 0.216% and top 1.097% on VDD (1.312%), tile
  0.244% and top 1.819% on VSS (2.062%), against 3%.

Unchecked and weak points
=========================

- The change stage's router ended after iteration 3 and passed 2,090
  violations on. Run E03 (``e01-top-change-stage.rst``) went on to
  iteration 10 on this route: 694, with no DRT-1231 stop; the top's
  change stage now runs up to ten, which no release run has used yet.
- Sign-off's DRC ran on 272 of 1,360 windows, so its count is that
  sample's.
- The settings of the change stage were pulled into the clone during the
  run, before the stage began; ``make signoff`` on a fresh clone of
  ``8e3a488`` has not been run end to end.
