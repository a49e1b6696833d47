.. ----------------------------------------------------------------------
.. c08-top-stall-lead-and-detours.rst
.. The stall register's early clock (C08) and the clock nets' detours on
.. the top's global route (probes H01 to H07)
.. ----------------------------------------------------------------------

==============================================================
Run C08 and probes H01 to H07: stall lead and routing detours
==============================================================

Why
===

Run G03 (``runs/g02-top-global-route.rst``) ended its setup repair at
-206.5 ps, led by the tiles' ``stall`` pins, and its hold repair started
from 1,816 endpoints at -172.0 ps and did not end. The probes below looked
for the causes on the C07 tree database, with the committed scripts of
``d63f428`` and OpenSTA reports in ``func`` at SS (``scan_en`` at 0 where
named) unless said otherwise. They are one-off OpenROAD sessions, not
stages; their scripts are not committed.

The stall path (probe H03, C07, placement parasitics)
=====================================================

==========================================  ==========  =================
Path                                        Slack (ps)  Note
==========================================  ==========  =================
``stall`` register D (from the collector)   +127.4      its input
``stall`` register to ``u_tile_r1_c2/stall``  +28.2     through its tree
``stall`` register to the launch gates       +11.9      ``u_block_gate_column_3/ENA``
==========================================  ==========  =================

The ``stall`` register (``stall$_SDFF_PN0_``) was clocked at 539.8 ps with
the other strip registers. Its input had 127.4 ps to spare and its outputs
about 12 to 28 ps, and the probe of G03 showed the global route adding
55 ps on the tiles' path. The register therefore takes its clock early:
``cts_early_registers`` in the top's configuration names it with a lead of
60 ps, and ``clock_tree.tcl`` hangs it on a buffer of its own
(``clock_early_0``) whose group the balance aims at the target less the
lead.

Run C08 (tree stage, main build, committed scripts of this record's commit)
==========================================================================

The tree stage ran on P10's placement with the lead. Figures from
``build/mauke_fr/logs/cts.log`` and ``reports/cts_clock_latency.txt``
(SS, no derates, placement parasitics):

- target 529.9 ps; ``stall`` register 470.1 ps (target less 60 ps, -0.3 ps
  off after the third pass);
- ``core_clk`` registers 533.4 ps mean, 583.2 ps latest
  (``transfer_valid_q``); the divider on the early tap at 86.3 ps to
  90.4 ps, as review R8 plans;
- 1,776 delay buffers in the balance (1,261 and 515 in its first two
  passes; the strip tap took none, since the early group was within 5 ps
  of its target, so each strip group took its own);
- the stage's setup repair (``scan_en`` at 0) ended at +0.464 ps by its own
  count with 4 endpoints inside its margin, the worst the skid gate copy
  ``u_collector.skid.skid_gate_part_2/ENA``; hold repair put in 4,499
  buffers and left -59.1 ps, TNS -399.8 ps, at a scan input of the AXI
  registers (``scan_en`` free, ``test_mode`` at 0: a mix that neither
  sign-off mode times, as the last record says).

Detours of the clock nets on the global route (probes H01, H02, H04)
====================================================================

================================  ============  ===========  ============
Global route of C07               Hold (ps)     Setup (ps)   Note
================================  ============  ===========  ============
no rip-up rounds (H01)            -31.1         n/a          209 endpoints
ten rounds, as the stage (H02)    -442.9        -665.6       as G03
ten rounds, resistance-aware (H04) -399.6       -678.3
================================  ============  ===========  ============

Hold and setup in this table have ``scan_en`` free. With no rip-up rounds
the worst hold was -31.1 ps (an AXI register's scan input) and 209
endpoints failed. After the stage's ten rounds the same database read
-442.9 ps. The worst path (H02) is a scan link inside column 2's alignment
registers at the fast corner: launched at 301.8 ps, captured at 794.3 ps,
because ``clock_strip_h`` to ``clock_strip_east`` took 379.2 ps (133.1 fF on
``clock_strip_h``, against 19.6 ps and 50.1 fF with no rounds). The guides
of H02 show the route of ``clock_strip_h`` taking about 759 um, out of the
strip and along the row channel between rows 0 and 1 (y = 128.8 um), for a
span of about 200 um; ``clock_strip_west``, ``clock_strip_east``, the
column taps of columns 1 to 3, ``stall_tree_h``, ``stall_tree_west``,
``stall_tree_east`` and the matching ``rst_n`` nets are detoured the same
way, while the trees' vertical nets in the west channels keep their
length. The congestion map of G03 shows the strip's centre (x = 150 to
250 um) at 84 to 90% from its bottom to its top, so the horizontal nets of
the H, which cross it, are ripped up and rerouted around it. The router's
resistance-aware mode (H04) did not keep them straight.

Attempts to route them again (probes H05 to H07)
================================================

- H05: after the ten rounds, the drivers of the 3,092 clock and tree nets
  were disconnected and connected again between ``-start_incremental`` and
  ``-end_incremental``; the router rerouted none of them (GRT-0009,
  0 nets). H06, on the tile, showed that the incremental route takes up
  only nets whose pins have moved.
- H07, on the tile: ``set_nets_to_route`` with the clock nets and a route
  of those alone, ``write_global_route_segments`` and
  ``read_global_route_segments`` run and give a route again; whether the
  detailed router then follows segments read back in this way is not
  tried.

Neither is in the flow. Moving the H's horizontal runs out of the strip
(into the row channel between rows 1 and 2, where the trunks are and the
map reads about 41%) is the fix the probes point to; it is not made.

Run G04 (started, not finished)
===============================

The global route stage was started on C08 with the top's hold repair
bounded at 300 iterations (``global_route_hold_max_iterations``). Its first
route (ten rounds, 13.5 minutes) left 1,440 overflows; before repair, with
``scan_en`` free, setup read -678.9 ps at SS and hold -257.9 ps at SS and
-232.1 ps at FF (``build/mauke_fr/logs/global_route.log``). The stage was
still in its repair when this record was written and was stopped with the
session, so G04 wrote no database.

Common scripts
==============

``flow/common/global_route.tcl`` now takes an optional bound on the hold
repair's iterations from the level. The tile sets none, so its stage runs
the same commands, but the stage's hash changes; the tile was not rebuilt
on this commit, and its sign-off figures remain those of T10 (commit
``66f24e0``).
