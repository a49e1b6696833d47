.. ----------------------------------------------------------------------
.. e01-top-change-stage.rst
.. The top's change stage on a routed strip
.. ----------------------------------------------------------------------

=============================================================
Runs E01 to E03, probes H08 to H12: the top's change stage
===========================================================

Why
===

The route stage of the 75.60 um top (run R04) left 478 violations, and
the change stage on it (run D13) took its router back to 65,844 after
iteration 0 and 22,001 after iteration 3. D13 moved the 451 cells beside
the route stage's violations (478 lay below ``eco_violations_to_move``,
1,000), resized 493 cells (468 of them by threshold voltage alone) and put
in 586 hold buffers, and it routed again every net of a moved, resized or
new cell: 3,678 nets. Twice its router stopped on DRT-1231 (a pin without
an access point), and the stage began its route again each time. The
release run reaches this stage on its own route, so the stage had to be
reworked before then.

What was run
============

Every run and probe read R04's database (``route.odb`` and ``route.spef``
of the worktree of G18, commit ``37fc79f`` with the changes listed in
``g18-strip-height.rst``) and used the change stage's script of commit
``5ac67dd``, or a copy of it cut down as stated. Threads are given per
run; the release run uses eight.

- H08: the stage's setup and hold repairs alone, hold at no margin (one
  thread; no routing).
- H09: R04 read back into the router with nothing changed (incremental
  global route, then ``detailed_route -droute_end_iter 0``; six threads).
- E01: the stage with no cell moved (``eco_violations_to_move`` 0), so
  that a cell swapped to a master of the same pins keeps its wires; hold
  at the default margin of 8 ps (six threads). Stopped after iteration 2
  to free the machine for E02.
- E02: as E01, with hold repaired to 0 ps; up to ten router iterations
  (six threads). A first call was stopped after iteration 3 to free
  memory for H10 and H11; E02 is the second call, on the same inputs.
- H10: test_mode's repair alone, then the router's iteration 0, with the
  wires of ``net5724`` (the net that stopped H09 on DRT-1231) destroyed
  first (four threads); stopped at half of iteration 0.
- H11: the setup and hold repairs alone (hold at no margin), then
  iteration 0, ``net5724`` as in H10 (four threads).
- H12: as H08, with setup repaired by threshold voltage swaps alone
  (``repair_timing -sequence vt_swap``; one thread; no routing).

Results
=======

======================================  ============  ===========  ===============================
Run                                     Setup (ps)    Hold (ps)    Router violations
======================================  ============  ===========  ===============================
D13 (cells moved, 8 ps hold margin)     -49.7         -60.3 FF     65,844 after iteration 0,
                                                                   22,001 after iteration 3
E01 (no cell moved, 8 ps)               -49.7         -60.3 FF     24,970, 10,640, 9,774 after
                                                                   iterations 0 to 2
E02 (no cell moved, 0 ps)               -49.7         -48.9 FF     22,742, 9,516, 8,775, 7,234
                                                                   after iterations 0 to 3; after
                                                                   DRT-1231, 23,886 after
                                                                   iteration 0 and 7,669 after
                                                                   iteration 10
H09 (R04 read back)                     n/a           n/a          67 after 20% of iteration 0,
                                                                   169 after 30%
H10 (test_mode's repair alone)          n/a           n/a          307 after 20%, 761 after 50%
H11 (setup and hold repairs alone)      -49.7         -48.9 FF     15,841 after iteration 0
H12 (setup by threshold voltage alone)  -109.7        -44.9 FF     not routed
======================================  ============  ===========  ===============================

Setup and hold are the repairs' own counts on R04's extracted parasitics
(setup at SS in ``func``, hold with ``scan_en`` free). Before the
repairs, the stage's report on R04 read setup -431.1 ps at SS (TNS
-1,577,819 ps, from ``test_mode``'s unbuffered net, 9.1 ns of slew at the
clock gates' test enables, which the stage's own repair then buffers) and
hold -60.3 ps at FF.

- Hold margin. At 8 ps the repair found 591 endpoints and put in 586
  buffers; from its iteration 120 to 590 it added 437 of them with its
  worst slack (-60.3 ps) and TNS (-205.3 ps) unchanged. At no margin it
  found 111 endpoints and put in 136 buffers, leaving -48.9 ps
  (``sample_position[14]`` on its scan input, a shift path at FF) by its
  count and -44.6 ps on the database after ``test_mode``'s repair (H08).
- Cell moves and swaps. With no cell moved and the 468 threshold voltage
  swaps keeping their wires, D13's 3,678 nets routed again fell to 367
  (E02: 173 cells new or resized, 453 swapped in place).
- The cost of each change. Read back alone, R04 gives the router almost
  nothing to do (H09). The setup and hold repairs (25 cells sized up, 26
  pin swaps, 136 hold buffers and the nets they touch) gave 15,841
  violations after iteration 0 (H11), and every one of them lies in the
  strip (y below 80 um): 5,406 at x = 0 to 80 um (front end and launch
  set) and 7,958 at x = 160 to 240 um (the collector). The strip's
  routing is full, so each net routed again into it collides with the
  wires around it, and the router's first iterations, which keep every
  wire that was already there, cannot make room. ``test_mode``'s repair
  (15 buffers on a net of 196 pins) cost 761 after half of iteration 0
  (H10).
- DRT-1231. The router stopped on ``precompute_offset_q[43]/SE`` in H09,
  E01 and E02 as in D13, with nothing routed again near it in H09. The
  stage destroys that net's wires and calls the router again; that call
  starts from the first call's partial state (E02's second call counted
  5,692 violations after 10% of iteration 0 where its first call had
  counted none), so a stop costs violations as well as time.
- Setup by threshold voltage alone keeps every wire but leaves column 3's
  alignment gate enables at -109.7 ps (H12), where the repair with sizing
  ends at -49.7 ps. Among the cells that sizing changes are eleven
  buffers (up to BUFx12f) and six NOR2x2; which paths each serves was not
  traced. The stage keeps sizing.

The top's change stage is therefore set to move no cell and to repair
hold to 0 ps (commits ``5ac67dd`` and ``437b495``, ``flow/mauke_fr/config.tcl``,
section Change stage); the tile keeps its settings. To bound the cost of
a DRT-1231 stop, ``8e3a488`` ended the top's router after iteration 3,
and the release run RL03 ran with that (2,090 violations after it, no
stop).

Run E03: more iterations on RL03's route
========================================

E03 ran the change stage of ``fae3751`` with the router allowed ten
iterations on the route stage's database of RL03 (a worktree whose
build folder links RL03's route database, extraction and violation
report; eight threads, as in RL03). Its repairs and its first four
iterations repeated RL03's exactly (20,244, 4,592, 3,702 and 2,090
violations). Iterations 4 to 10 then counted 1,534, 1,193, 1,021, 897,
854, 791 and 694, in 19 minutes, without a DRT-1231 stop. The stage's
report on E03's extracted database gives hold -13.9 ps at SS and -44.0 ps
at FF with ``scan_en`` free (RL03's change stage: -6.8 and -47.4 ps).
The top's change stage now runs up to ten iterations (the commit that
records E03); E03's database has not been finished or signed off.

Unchecked and weak points
=========================

- The probes ran on R04's route (six threads); the release run routes
  with eight, so its route and its change stage's counts differ.
- E02's third router call, after the stop on DRT-1231 at iteration 4,
  ended at 7,669 violations after iteration 10 (8,588 after iteration 3),
  more than its second call's 7,234 after iteration 3: the router's later
  iterations, which repair only where markers stand, hardly shrink the
  count in the full strip. After the stage, E02's database read hold
  -2.3 ps at SS and -43.5 ps at FF (TNS -121.9 ps) with ``scan_en`` free.
  Its setup figure in the stage's report (-432.6 ps) is that of paths
  from the ``scan_en`` port, timed in neither of sign-off's modes.
- H10 was stopped at half of its iteration 0, and H09 stopped on
  DRT-1231 after 30%; their counts are partial.
- Why the router finds no access point for ``precompute_offset_q[43]/SE``
  on a database where it was routed has not been found.
- The test_mode net is repaired only in the change stage because both
  modes hold it by case analysis; buffering it before routing would take
  its 15 buffers out of this stage, and has not been tried.
