.. ----------------------------------------------------------------------
.. r05-revised-top-route.rst
.. The revised top's detailed route and its setup classes
.. ----------------------------------------------------------------------

=============================================================
Runs R05, P28 and P29: the revised top routed, and its setup
=============================================================

R05 is the detailed route of P27's global route database (the 60.48 um
strip, ``runs/p21-feed-hold-and-strip.rst``) in P27's worktree, on the
files of ``ce50192`` (branch ``strip-6048``), with the route stage's eight
threads. P28 and P29 are worktrees at four threads, from P27's placement
and from synthesis.

Setup at the global route, mode by mode
=======================================

The stage reports timed setup with ``scan_en`` free. On P27's stored
global route (probe G27a, no new route) the worst setup was -657.2 ps at
SS, from ``scan_en`` through its fan-out tree to the SE pin of ``div_q``,
whose clock comes from the clock entry (55.1 ps) while the input's budget
follows the tree's mean (535.3 ps). ``scan_en`` is held in both sign-off
modes, so those paths are never timed there. With ``scan_en`` at 0 (probe
G27b) the same database read the following.

::

  corner  setup WNS ps  setup TNS ps  hold WNS ps  hold TNS ps
  slow         -60.2       -5,203.1        -22.4       -541.3
  fast          49.0            0.0       -106.9       -298.9

  endpoints  worst ps  class (setup, SS, func)
      96      -51.5   sample increments -> increment_complement_q
      71      -38.3   collector buffer -> quad_data
      18      -50.3   block_q -> feed_base
      16      -60.2   quad_ready -> skid gate copies (ENA)
      14      -38.8   transfer edge registers -> increment_complement_q
       8      -25.1   quad_ready -> buffer gate copies (ENA)
      51      -26.9   the rest (stall and reset to gate enables, lane enables)

The fast corner's worst hold is the three scan links from core_clk to
axi_clk that only a two-corner session reports (run H15). The stage
reports now time setup with the level's ``place_setup_case`` held, as the
repairs already did, and hold with the inputs free
(``backend_report_timing``). A false path from ``scan_en`` in the flow's
reading was tried first and left every SE pin unconstrained, which the
placement's ``check_setup`` stopped on.

The skid's clock gate enable
============================

The worst setup path ran from ``quad_ready`` (355 ps input delay) through
the buffer's free-slot count and the refusal to the enables of the skid
gate's 16 copies, which are clocked 139.7 ps ahead of the port's
reference (395.6 ps against 535.3 ps) and have 69.5 ps of setup time.
P28 gave the skid gate's copies 20 registers in place of 40 (32 copies):
the stage's repair ended at -83.0 ps against P27's -86.0 ps, and the
stage's final route read -56.9 ps at the skid enables, so a shallower
tree below the gate does not remove the class.

The skid now loads every offered block that has a surviving quad, and
holds while ``stall`` is high (specification section 3.2, branch
``skid-enable``). A refused block is in the skid in the next cycle, as
before, and a block that the buffer took is overwritten unseen. The
enable comes from registers only, and the skid's gate takes the common
128 registers a copy. A review of the revision against the requirements
and the specification worked its cases cycle by cycle and found no change
at the ports; its three weaknesses are review rows R22 to R24. The top
bench passes (11 of 11 runs), and ``tb/run_compare.sh`` against
``685d0d5`` found no port difference in 600,000 cycles (three seeds).
P29 ran that RTL through the global route stage. Its setup classes at
the stage's last route, against P28's on the same flow, are given in the
next listing (SS, ``func``, ``scan_en`` at 0, ``setup_groups`` probe on
each database).

::

  class                                        P28            P29
  quad_ready -> skid gate copies (ENA)         31  -69.1      none
  collector buffer -> quad_data                116  -45.7     97  -53.7
  quad_ready -> buffer gate copies (ENA)       13  -38.0      22  -54.1
  block_q, transfer edges -> feed_base         25  -79.3      32  -73.5
  transfer edges, increments -> complement     70  -40.8      40  -36.1
  transfer edges, block_q -> precompute         6  -26.8      21  -46.1
  stall, reset, setup_valid -> gate enables    20  -46.0      17  -45.3
  all endpoints                                284  -79.3     234  -73.5

The skid class is gone. The worst path is now the front end's
``feed_base``, whose register is clocked about 90 ps ahead of its
launching register (475.1 ps against 566.2 ps in P28) and sits away from
its logic (62.5 ps of wire into its D pin), then the buffer's own gate
enables from ``quad_ready`` (review R22) and the buffer's output paths to
``quad_data``. These move from run to run by up to 25 ps with the
placement, and none of them has been worked on.

Runs
====

The runs are summarized in the next table.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - What changed
     - Result
   * - G27a
     - probe: P27's global route database on its stored route, ``scan_en``
       free
     - setup -657.2 ps SS (``scan_en`` fan-out), hold -106.9 ps FF
   * - G27b
     - probe: as G27a, ``scan_en`` at 0
     - setup -60.2 ps SS, TNS -5,203.1 ps, 274 endpoints; hold -22.4 ps
       SS, -106.9 ps FF
   * - P28
     - P27's placement, tree and global route stages with the skid gate's
       copies at 20 registers and the stage reports in func for setup
     - tree stage 1,002 hold buffers (P27 2,068), -1,091.6 ps TNS left;
       first route 11 overflows (P27 23), last route 0; repair setup
       -83.0 ps, 512 endpoints; 779 stage hold buffers, -7.2 ps left;
       final route setup -79.3 ps SS (``transfer_edge_a_q`` to
       ``feed_base``), TNS -4,791.9 ps, hold -19.9 ps SS, -104.6 ps FF
   * - P29
     - skid enable from registers (``skid-enable``, ``76665cd``),
       synthesis to the global route stage
     - 47,434 cells (7,161.0 um2); placed -65.1 ps, TNS -573.2 ps; tree
       stage 198 gate copies and 1,074 hold buffers; first route 5
       overflows, last route 0; repair setup -82.2 ps, 522 endpoints; 654
       stage hold buffers, -3.5 ps left; final route setup -73.5 ps SS
       (``block_q`` to ``feed_base``), TNS -4,894.2 ps, 234 endpoints,
       no skid enable among them; hold -34.1 ps SS, -109.5 ps FF
   * - R05
     - detailed route of P27's global route database, 20 iterations,
       eight threads
     - see below

Detailed route
==============

The router's violations after each iteration are given in the next
table.

::

  iteration   0       1       2       3      4      5      6      7
  violations  67,706  35,504  36,046  14,554 9,646  7,082  5,824  4,700
  iteration   8       9       10      11     12     13     14     15
  violations  4,085   3,617   2,805   2,168  1,879  1,696  1,625  1,508
  iteration   16      17      18      19
  violations  1,424   5,982   3,602   2,901

Iterations 0 to 2 took 13 to 14 minutes each on eight threads and
iterations 3 to 9 about 6 minutes. From iteration 12 on each took 15 to
27 minutes for a CPU time of about twice its elapsed time (iteration 15:
27 minutes, 53 minutes of CPU), since the remaining violations sit in a
few regions that one or two workers route. Iteration 17 rose from 1,424
to 5,982 violations, and iteration 18 ended at 3,602 after about 80
minutes (4,744 after 90% of its regions and 68 minutes), against 40 minutes for the whole route of
iterations 3 to 9. Iteration 19 took about 60 minutes more. The route was started at
20:02 UTC and was in its iteration 20 (the last) at 03:10 UTC, at 2,888
violations after 40% of its regions, when this record was written; the session's end stops it, so the route writes no database, and the change and final stages and sign-off
have not been run on it. Where the late violations lie is not known until
the router writes its report at the end.

Tile rebuild T16
================

The common scripts changed in these runs and the ones before them
(chain flattening before global placement, repairs on SPEF, the change
stage's hold skip, the stage reports), so every tile stage's hash changed
and the next release run builds the tile again. T16 built the tile from
an empty build folder on the files of ``0e881c6`` (four threads, from
00:40 to 02:06 UTC beside R05's route and P29) and ran its sign-off:
SIGNOFF PASS with 26 checks passing, setup +8.3 ps and hold +7.7 ps, the
figures of T08. The route stage left one router violation and the change
stage cleared it.
