.. ----------------------------------------------------------------------
.. p21-feed-hold-and-strip.rst
.. The retimed feed's hold, ABC's buffer chains and the strip's overflow
.. ----------------------------------------------------------------------

===================================================================
Runs P21 to P27: the retimed feed through the tree and global route
===================================================================

Every run here is a worktree at four threads of the flow named beside
it, on the RTL of ``main`` at ``ea6be9e`` (47,334 cells synthesized).

Repair on the global route's parasitics kept as SPEF
====================================================

P19's tree-stage hold repair on a global route's parasitics took about
3.6 s an iteration (680 of 2,072 endpoints in 41 minutes), because the
repair routed again for every endpoint. A probe on the routed tile's tree
database wrote the global route's parasitics as SPEF
(``estimate_parasitics -global_routing -spef_file``), estimated the
placement and read the SPEF over it: hold at FF read -3.54 ps against
-3.66 ps on the global route itself and setup at SS -2.8 ps against
-15.7 ps (the read-back is optimistic for setup by up to 13 ps there), and
the hold repair of 244 endpoints took 1 s. The tree stage (where the
level asks for a repair on a global route) and the global route stage's
repair now use that (``backend_parasitics global_route_spef``, branch
``hold-spef``): P21's tree-stage hold repair went through 1,870 iterations
in about five minutes.

Probe H15: hold on P21's tree
=============================

H15 read P21's tree database before repair (``cts_tree.odb``, now saved
by the stage) on a global route, at FF, ``scan_en`` free, once with both
corners loaded and once with the fast corner alone.

::

  both corners      1,411 endpoints  WNS -168.6 ps  TNS -20,730.7 ps
  fast corner only  1,383 endpoints  WNS -165.2 ps  TNS -21,443.3 ps

  endpoints  worst ps  class (fast corner only)
     379      -39.6   increment register -> north_increment (column stage)
     344      -33.8   increment register -> column 0's launch registers
      86      -37.9   transfer precompute -> north_edge_b
     207      -34.3   setup_edge_a/b/c, tile_x/y ports -> transfer registers
      46      -38.6   collector -> quad_data scan inputs
      37      -25.0   axi_clk -> core_clk (sample_position, AXI counters)

- From core_clk to axi_clk only the session with both corners found
  misses: three scan inputs of AXI registers at -103 to -125 ps, where the
  path reports read axi_clk's latency at the fast corner through the slow
  corner's divider path (464.8 ps in P19 against its registers' 273 to
  281 ps). That pair is left out of the two-corner repairs
  (``hold_skip_clock_pairs``); from axi_clk to core_clk both sessions
  found the same endpoints, the two-corner one up to 5 ps worse, and that
  direction is repaired.
- The feed into column 0 and the column stages misses hold at FF because
  the clock reaches the two ends by different means. On the worst path the
  increment register's clock arrived at 297.1 ps (the strip tap: mostly
  cell delay, five delay buffers and the tap's tree) and column 0's stage
  register's at 389.2 ps (the H across the strip: mostly wire delay,
  75.2, 42.8 and 42.5 ps on three BUFx12f nets and 61.7 ps into one delay
  buffer); the balance on the global route had them 8 ps apart at SS
  (553.0 and 561.4 ps group means). Cell delay scales about 1.85 times
  from FF to SS, wire delay not at all. These paths have 630 ps of setup
  slack at SS, so the repair buffers them.
- ``axi_phase`` missed hold by 142.1 ps from ``div_q``, which stands on the
  early tap (68.0 ps at FF) while ``axi_phase`` is on the strip registers'
  tree (301.7 ps); its path carries the AXI clock's source, and the repair
  did not buffer it in P19 or P21. The tree stage now puts the divider's
  data loads behind a chain of ``cts_divider_data_buffers`` (14) BUFx2
  kept from repair.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Files
     - Result
   * - P21
     - ``main``'s flow from P20's placement (the 51.84 um strip, the front
       end's register region 100 um wide at the west end) with the tree
       and global route stages' repairs on SPEF (branch ``hold-spef``,
       ``420d047``, then ``acd6db8``)
     - placed WNS -100.4 ps (P19's placement). Tree stage: 1,968 hold
       endpoints, 2,409 hold buffers in about five minutes, -9.09 ns of
       hold TNS left (``axi_phase`` at -209.1 ps; the first divider chain
       inserted no buffer, since ``insert_buffer`` numbers the names it is
       given). First global route of the global route stage: 5,251
       overflows (M2 2,396, M4 1,290, M6 1,045). Stopped there.
   * - P22
     - P21 with the front end's register region 170 um wide and the
       collector's 70 um east of the centre (branch
       ``place-wide-front``)
     - placed WNS -43.7 ps, TNS -887.3 ps; tree stage 2,074 hold
       endpoints, 2,534 buffers, -3.64 ns left; first global route 7,410
       overflows (M2 3,194, M4 1,705, M6 1,531). Stopped there.
   * - P23
     - P21 with ABC's buffers removed before global placement (branch
       ``place-synth-buffers``)
     - placed WNS -201.3 ps, TNS -1,682.4 ps: repair_design drove the
       transfer registers' fanout through BUFx2 trees (slew 168 ps
       behind an SDFHx1). Stopped at placement.
   * - P24
     - P22 with ABC's buffer chains put in parallel on each chain's first
       net before global placement, and the divider's delay chain
       (branch ``place-chain-flat``)
     - 1,233 buffers moved (chains up to ten deep); placed WNS -32.1 ps,
       TNS -594.5 ps, the Booth digit chains gone from the worst paths.
       First tree stage stopped with RSZ-3009 when hold repair buffered
       the net between the divider's data buffer and its (kept) delay
       chain; the chain's nets are now kept too.
   * - P25
     - P24 with the front end's register region at the die's centre
       (x 121 to 251 um) and the collector's east of it (branch
       ``place-front-centre2``)
     - placed WNS -194.2 ps, TNS -12,259.2 ps (the increment stage's
       logic); stopped at placement.
   * - P26
     - P24 with the strip 56.16 um and each column band 18 um (branch
       ``strip-5616``)
     - placed WNS -22.0 ps, TNS -275.0 ps. Tree stage: 1,969 hold
       endpoints, 2,286 hold buffers, -2.12 ns left, the worst a scan
       input whose register the front end's pre-placement put at the west
       edge (x 1.08 um), 120 um from its clock tree leaf (a 248 ps wire at
       FF in P24). Global route stage: first route 187 overflows (M2 98,
       M4 62, M6 27); setup repair on SPEF from -311.8 ps (952 endpoints)
       to -110.7 ps (496, the collector's skid gate enable) in 1,522
       iterations; hold repair 368 endpoints, 430 buffers, -43.1 ps left;
       the stage's last route 288 overflows (M2 134, M4 102, M6 50), all
       horizontal, at x 80 to 100 um (192) and 220 to 240 um (83) over the
       strip's whole height, so the stage failed on its limit of 0. Its
       first attempt stopped with a segmentation fault in the router's
       callback during legalisation after the SPEF repair; the stage now
       legalises without the incremental route there. Second global
       route stage (``bf7e5c2``, the last route in 30 rounds): setup
       repair to -147.5 ps (718 endpoints), hold repair 117 endpoints,
       162 buffers, none left; the last route left 26 overflows (M2 9,
       M6 10, M4 6, M3 1).
   * - P27
     - P26 at 60.48 um with bands of 20 um (branch ``strip-6048``)
     - placed WNS -52.4 ps, TNS -362.4 ps. Tree stage: 2,068 hold
       buffers, -0.40 ns left. Global route stage: first route 23
       overflows (M2 8, M4 11, M6 4); setup repair on SPEF to -124.8 ps
       (683 endpoints, the collector's lane gate enables); hold repair
       187 endpoints, 205 buffers, none left. The stage then stopped with
       the same segmentation fault, in legalisation after the repair,
       although no incremental route ran after the SPEF: once an
       incremental route has run in the session (after repair_design) the
       router's callback stays. A level repairing on SPEF now routes whole
       after repair_design as well, and the last route takes 30 rip-up
       rounds (``global_route_final_iterations``).
       Second global route stage (``ce50192``): setup repair on SPEF from
       1,219 endpoints to -86.0 ps (508 endpoints, TNS -9,700.6 ps, the
       collector's skid gate enable); hold repair 669 endpoints, 905
       buffers, -13.6 ps left (``scan_en`` free); the last route, in 30
       rounds, ended without overflow and the stage passed
       (``global_route.odb``). Its detailed route (eight threads) was
       started at 19:06 UTC and left 59,416 violations after iteration 0,
       35,041 after iteration 1 and 35,708 after iteration 2, when this
       record was written; it was still running at the end of the
       session.

The congestion map of P27's last global route is
``doc/images/mauke_fr_route_congestion.png`` (drawn by the stage's
``congestion_image.py``).

Open
====

- Setup at the global route stage: -86.0 ps at P27, led by the
  collector's clock gate enables (``skid_gate`` and ``lane_gate``
  copies), the worst class since RL04.
- The hold repair's buffers on the feed (2,068 to 2,534 in the tree stage)
  follow from the FF skew between cell-heavy and wire-heavy clock paths;
  the balance has not been made to hold both corners.
- A front end register that the pre-placement puts at the strip's west
  edge far from its clock tree's leaves (``axi_edge_count_q[1]`` in P24
  and P26) gets a clock wire of up to 248 ps at FF.
- Probe H17 routed P27's ``global_route.odb`` again (ten rounds, as
  H15) and timed hold with the fast corner alone, ``scan_en`` free: 929
  endpoints, WNS -115.5 ps, TNS -31,472.1 ps, mostly into column 2
  (the increment register to column 2's launch registers 325 at
  -90.2 ps, ``feed_base`` to them 120 at -92.7 ps, row 0 of column 2 to
  the collector 128 at -81.2 ps), where the stage's own repair had left
  -13.6 ps. The clock nets are routed again with every global route, so
  the arrivals that the balance and the repairs saw move with each route;
  which route the detailed router follows decides, and the routed
  database has not been timed. ``axi_phase`` read -5.4 ps at FF there
  (P24: -51.5 ps with the same chain of 14).
- The tree stage's reports still time both modes with ``scan_en`` free.
- The runs in this record were judged at placement and global route; no
  revised top has been routed, signed off or released.
