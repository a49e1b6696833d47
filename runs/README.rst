.. ----------------------------------------------------------------------
.. README.rst
.. Table of the implementation runs
.. ----------------------------------------------------------------------

==================
Mauke-FR Run Table
==================

Every run that decided something is listed in the next table, failed runs
too. Timing is at SS (0.63 V, 100 C) in ``func`` with 5% OCV and 25 ps setup
uncertainty. Placement figures use ideal clocks and placement parasitics;
routed figures use extracted parasitics. Hold is the worst of the SS and FF
corners where both were timed. Top figures rest on tile views of the run
named in the record, so they are estimates until the top reads the views
of a routed, closed tile. Rows C04 to C08 are read after the tree stage with
propagated clocks on placement parasitics, in ``func`` with ``scan_en`` at 0
(C08's setup is the repair's own count, its hold the stage's with
``scan_en`` free); G03 after its setup repair on global route parasitics;
H01-H07 give the worst hold of the stage's ten-round route of C07 with
``scan_en`` free. C09 to C11 give the hold at the fast corner after the
tree stage's repair (``scan_en`` free); G05 to G09 the setup repair's own
count (``scan_en`` at 0, 45 ps margin) and the worst hold of both corners
(``scan_en`` free).

.. list-table::
   :header-rows: 1
   :widths: 7 8 14 10 12 9 9 7 14 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - T01
     - tile
     - placement
     - -458
     - -19,397
     - n/a
     - n/a
     - n/a
     - 20,317 cells synth
     - t01
   * - T03
     - tile
     - placement
     - -182
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,317 cells synth
     - t01
   * - T04
     - tile
     - placement
     - -133
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,360 cells synth
     - t01
   * - T05
     - tile
     - placement
     - -5.0
     - -13.0
     - +34.1
     - n/a
     - n/a
     - 3,009 um2, 25,011 cells
     - t01
   * - T06
     - tile
     - routed, GDS
     - -54.3
     - -438.8
     - +1.7
     - 0
     - 0
     - 3,111.5 um2
     - t06
   * - T07
     - tile
     - global route (detailed route stopped)
     - +20.1
     - n/a
     - +7.0
     - 0
     - n/a
     - n/a
     - t07
   * - P01
     - top
     - placement
     - -820.8
     - -554,935
     - +15.4
     - n/a
     - n/a
     - 42,754 cells synth
     - p01
   * - P02
     - top
     - placement
     - -425.0
     - -260,052
     - +16.2
     - n/a
     - n/a
     - n/a
     - p01
   * - P03
     - top
     - placement
     - -296.9
     - -217,501
     - +18.2
     - n/a
     - n/a
     - 32,924 cells synth
     - p01
   * - P04
     - top
     - placement
     - -228.3
     - -38,739
     - +17.0
     - n/a
     - n/a
     - 37,225 cells synth
     - p01
   * - T08
     - tile
     - routed, GDS, SIGNOFF PASS
     - +8.3
     - 0.0
     - +7.7
     - 0
     - 0
     - 3,135.9 um2, 21,360 cells synth
     - t08
   * - P05
     - top
     - placement
     - -340.0
     - -15,896
     - +17.2
     - n/a
     - n/a
     - 37,225 cells synth
     - p05
   * - P06
     - top
     - placement
     - -20.5
     - -374.6
     - +20.9
     - n/a
     - n/a
     - 38,288 cells synth, 44,267 placed
     - p05
   * - S01
     - top
     - trial global route, 54 um strip
     - -20.5
     - n/a
     - n/a
     - 267,702
     - n/a
     - 397.44 x 311.85 um
     - s01
   * - S02
     - top
     - trial global route, 66.96 um strip
     - -13.1
     - -141.8
     - +18.3
     - 124,652
     - n/a
     - 397.44 x 324.81 um
     - s01
   * - S03
     - top
     - trial global route, wider clusters
     - -31.5
     - -2,571.7
     - +17.5
     - 95,645
     - n/a
     - 397.44 x 324.81 um
     - s01
   * - S04
     - top
     - trial global route, density 0.45
     - n/a
     - n/a
     - +14.2
     - 109,138
     - n/a
     - 397.44 x 324.81 um
     - s01
   * - S05
     - top
     - trial global route, S02 placement
     - -13.1
     - -141.8
     - +18.3
     - 81,647
     - n/a
     - 397.44 x 324.81 um
     - s01
   * - P07
     - top
     - placement on routed tile views
     - -142.7
     - -19,456.6
     - +17.7
     - n/a
     - n/a
     - 44,598 cells placed
     - p07
   * - P08
     - top
     - placement on routed tile views
     - -3.9
     - -16.6
     - +18.3
     - n/a
     - n/a
     - 44,652 cells placed
     - p07
   * - C01
     - top
     - clock tree trial (stopped in repair)
     - -187.1
     - -46,689.0
     - -494.1 before repair
     - n/a
     - n/a
     - skew 704.6 ps
     - c01
   * - S06
     - top
     - trial global route, launch sets in pin order
     - -27.2
     - -155.1
     - +17.6
     - 36,759
     - n/a
     - 397.44 x 324.81 um
     - s06
   * - P09
     - top
     - placement on routed tile views
     - -35.2
     - -141.3
     - +17.6
     - n/a
     - n/a
     - 44,291 cells placed
     - s06
   * - S07
     - top
     - trial global route of P09
     - -35.2
     - -141.3
     - +17.6
     - 37,355
     - n/a
     - 397.44 x 324.81 um
     - s06
   * - P10
     - top
     - placement on routed tile views
     - -29.4
     - -128.8
     - +17.2
     - n/a
     - n/a
     - 44,275 cells placed
     - s06
   * - S08
     - top
     - trial global route of P10
     - -29.4
     - -128.8
     - +17.2
     - 800
     - n/a
     - 397.44 x 324.81 um
     - s06
   * - S09
     - top
     - trial global route of P10, east strips closed
     - -29.4
     - -128.8
     - +17.2
     - 809
     - n/a
     - 397.44 x 324.81 um
     - s06
   * - C04
     - top
     - own clock tree, divider path kept from repair
     - -52.8
     - -132.5
     - -61.8 (func)
     - n/a
     - n/a
     - 4,032 hold buffers
     - c02
   * - C05
     - top
     - own tree, gates split at 128 registers
     - +6.3
     - 0
     - -61.8 (func)
     - n/a
     - n/a
     - 4,269 hold buffers
     - c02
   * - C06
     - top
     - own tree, shared tap delay, no tree rules
     - -42.8
     - -325.3
     - -49.9 (func)
     - n/a
     - n/a
     - 4,060 hold buffers
     - c02
   * - C07
     - top
     - own tree, collector gates split at 40
     - -2.9
     - -4.2
     - -55.8 (func)
     - n/a
     - n/a
     - 4,458 hold buffers
     - c02
   * - G02
     - top
     - global route of C06, stopped by DPL-0036
     - n/a
     - n/a
     - n/a
     - 1,382
     - n/a
     - 921 wire buffers
     - g02
   * - G03
     - top
     - global route of C07, repaired; stopped in hold repair
     - -206.5
     - -25,041.7
     - -111.0
     - 1,410
     - n/a
     - 918 + 274 buffers
     - g02
   * - C08
     - top
     - tree stage on P10 with the ``stall`` register 60 ps early
     - +0.5
     - n/a
     - -59.1
     - n/a
     - n/a
     - 1,776 delay + 4,499 hold buffers
     - c08
   * - H01-H07
     - top
     - probes on C07: ``stall`` path, clock detours on the global route
     - n/a
     - n/a
     - -442.9
     - 1,410
     - n/a
     - n/a
     - c08
   * - T10
     - tile
     - rebuilt from the tree stage on the current common scripts, sign-off
     - +8.3
     - 0
     - +7.7
     - 0
     - 0
     - 21,360 cells synth
     - t08
   * - C09
     - top
     - tree stage, H in the row channel above row 0, no column pads
     - n/a
     - n/a
     - -47.1
     - n/a
     - n/a
     - 4,439 hold buffers; tile clk pins 303.9 to 327.3 ps
     - c09
   * - C10
     - top
     - tree stage, one BUFx2 ahead of the near column roots
     - n/a
     - n/a
     - -56.7
     - n/a
     - n/a
     - 4,744 hold buffers; tile clk pins 324.9 to 338.8 ps
     - c09
   * - C11
     - top
     - tree stage, column pad cell chosen (BUFx3 LVT)
     - n/a
     - n/a
     - -57.9
     - n/a
     - n/a
     - 4,477 hold buffers; tile clk pins 324.7 to 326.2 ps
     - c09
   * - G05
     - top
     - global route of C08 (stopped in setup repair)
     - -156.2 (repair's count)
     - n/a
     - n/a
     - 1,440
     - n/a
     - 925 wire buffers
     - c09
   * - G06
     - top
     - global route of C09 (stopped in setup repair)
     - -925.2 (repair's count)
     - n/a
     - -173.8 before repair
     - 1,464
     - n/a
     - 912 wire buffers
     - c09
   * - G08
     - top
     - global route of C11 (stopped in setup repair)
     - -699.9 (repair's count)
     - n/a
     - -153.1 before repair
     - 1,417
     - n/a
     - n/a
     - c09
   * - G09
     - top
     - global route of C11, repaired; 2,369 overflows over the limit of 2,000
     - -700.2 (repair's count)
     - n/a
     - -99.8
     - 2,369
     - n/a
     - 940 wire + 169 setup + 56 hold buffers
     - c09
   * - T11-T12
     - tile
     - global route again on the changed common script; database and views identical to T10's; sign-off
     - +8.3
     - 0
     - +7.7
     - 0
     - 0
     - 21,360 cells synth
     - c09
   * - R01
     - top
     - detailed route of G09 (stopped by the end of its session in iteration 7)
     - n/a
     - n/a
     - n/a
     - n/a
     - 63,405, 40,412, 43,041, 22,112, 17,449, 15,376 and 13,831 after iterations 0 to 6 (corrected from R02's log of the same route)
     - n/a
     - c09
   * - C12
     - top
     - tree stage, column alignment registers on their column's tap by name
     - n/a
     - n/a
     - -55.4
     - n/a
     - n/a
     - 3,911 hold buffers; tile clk pins 324.7 to 326.2 ps
     - c09
   * - G10
     - top
     - global route of C12 (first route; repair running, not finished at this commit)
     - n/a
     - n/a
     - -79.9 before repair
     - 1,325
     - n/a
     - n/a
     - c09
   * - R02
     - top
     - route (iterations 0 to 8), change and final stages of G09 (branch ``pass1``, commit ``2c1610e``); GDS
     - -998.4
     - -2,469,298.8
     - -224.2 SS / -192.1 FF
     - 2,369 (G09)
     - 11,978 after the route, 33,282 (lower bound) after the change stage
     - cells 62,448; 73.8% with tiles; SLVT 9.5%
     - r02
   * - P11
     - top
     - placement, ``place_density`` 0.45 and front end 140 um wide (branch ``spread``, commit ``48053b1``; not kept)
     - -28.6
     - -213.6
     - +16.6
     - n/a
     - n/a
     - peak 25 um bin 0.52 (P10: 0.67)
     - r02
   * - C13
     - top
     - tree stage on P11
     - n/a
     - n/a
     - -83.3 FF
     - n/a
     - n/a
     - 4,234 hold buffers; tile clk pins 303.2 to 305.8 ps
     - r02
   * - G11
     - top
     - global route of C13, first route only (stopped)
     - -610.7 before repair
     - n/a
     - -86.8 FF before repair
     - 1,919
     - n/a
     - n/a
     - r02
   * - C14
     - top
     - tree stage on P10 with tree nets named apart from their buffers (commit ``06c66fc``)
     - n/a
     - n/a
     - -55.4 FF
     - n/a
     - n/a
     - 0 nets named as an instance (66 in R02); 3,911 hold buffers and tile clk pins 324.7 to 326.2 ps, as C12
     - r02
   * - T13
     - tile
     - route, change stage and views on the scripts of ``071ea84``
     - +8.3 (T11)
     - n/a
     - +7.7 (T11)
     - n/a
     - byte-identical to T10
     - n/a
     - r02
   * - G12
     - top
     - global route stage of C14 (commit ``06c66fc``)
     - -447.3 by the repair's count
     - n/a
     - -57.5 FF
     - 1,282 first, 2,188 after repair
     - n/a
     - core_clk 590.5 ps mean, 672.1 ps latest (SS, global route)
     - r02
   * - T14
     - tile
     - change stage and views on commit ``0052a7f`` (main build)
     - +8.3 (T08)
     - n/a
     - +7.7 (T11)
     - n/a
     - byte-identical to T10
     - n/a
     - d12
   * - D12
     - top
     - route (iterations 0 to 8) of G12, change and final stages of ``26cb2ae``; GDS; full sign-off
     - -506.6 (sign-off, func SS)
     - -59,680 (sign-off)
     - -12.3 SS / -73.6 FF
     - 2,188 (G12)
     - 9,437 after the route, 26,714 (lower bound) after the change stage, 27,704 at sign-off
     - cells 57,343; 73.4% with tiles; SLVT 7.9%
     - d12
   * - P12
     - top
     - collector over 200 um (branch ``collector``): placement, tree stage (C15), first route (G13), stopped
     - -82.4 placed; -582.6 first route
     - -2,025.9 placed
     - -108.0 FF (first route)
     - 1,339 first
     - n/a
     - 4,131 hold buffers in the tree stage
     - d12
   * - T15
     - tile
     - change stage and views on commit ``f286b4e`` (main build)
     - +8.3 (T08)
     - n/a
     - +7.7 (T11)
     - n/a
     - byte-identical to T10
     - n/a
     - d12
   * - P13
     - top
     - placement with stepped register columns (``f92ab22``), trial route
     - -38.7 placed
     - -124.3 placed
     - +18.0 placed
     - 58 trial (D12's placement: 789)
     - n/a
     - four variants compared
     - p13
   * - C16
     - top
     - tree stage with the balance on a global route (two-row variant), stopped after the balance
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 290 delay buffers out
     - p13
   * - C17
     - top
     - tree stage of ``f92ab22`` on P13's placement, balance on a global route (worktree)
     - -476.9 (``scan_en`` free)
     - n/a
     - -47.6 FF (``scan_en`` free)
     - n/a
     - n/a
     - 3,582 hold buffers; 333 delay buffers out
     - p13
   * - G14
     - top
     - global route stage of C17
     - -126.0 (repair's count)
     - n/a
     - -20.2 SS / -56.1 FF (``scan_en`` free)
     - 434 first, 685 after repair
     - n/a
     - core_clk 525.4 ps mean, 581.5 ps latest
     - p13
   * - RL01
     - both
     - release run ``make signoff`` on a clean clone (``b07f4ab``, ``f92ab22``, ``414e28b``, ``508d539``): tile to views, top to global route, then the top's route stopped in iteration 16 (4,405 violations after iteration 15)
     - -112.3 top (repair's count)
     - n/a
     - -8.5 SS / -62.4 FF top (``scan_en`` free)
     - 336 first, 565 after repair
     - n/a
     - tile byte-identical to T10
     - p13
   * - R03
     - top
     - route of G14 with ``37870e5``'s settings, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 66,080 after iteration 0, 10,896 after iteration 8 (D12: 58,969, 9,437)
     - n/a
     - p13
   * - G16
     - top
     - global route stage with ``-resistance_aware`` on RL01's tree (worktree of ``508d539``)
     - -224.9 (``scan_en`` at 0); repair's count -68.2
     - -7,941.7
     - -51.1 (repair's count, ``scan_en`` free)
     - 335 first, 580 after repair
     - n/a
     - core_clk 500.7 ps mean, 559.3 ps latest
     - g18
   * - G17
     - top
     - as G16 with ``s1_base_q`` pre-placed in the front end, from the pins stage (trial route of the placed top: 48 overflows)
     - -113.1 (``scan_en`` at 0); repair's count -27.3; placed -2.8
     - -2,937.0
     - -58.6 (repair's count, ``scan_en`` free)
     - 165 first, 356 after repair
     - n/a
     - core_clk 513.1 ps mean, 592.4 ps latest; 3,277 hold buffers
     - g18
   * - G18
     - top
     - as G17 with the strip at 75.60 um, from the floorplan
     - -35.4 (``scan_en`` at 0); repair's count +17.9; placed -15.6
     - -431.0
     - -56.7 (repair's count, ``scan_en`` free)
     - 0 first, 0 after repair
     - n/a
     - die 397.44 x 333.45 um; core_clk 501.2 ps mean, 539.1 ps latest; 2,878 hold buffers
     - g18
   * - RL02
     - both
     - release run in RL01's clone on ``abab16a``: tile layout and sign-off, scan shift of both levels and the reset simulation pass; the top's tree stage stopped on EST-0104; called again on ``1c8b2e1``: top through global route, route stopped in iteration 5 (4,813 after iteration 4)
     - tile +8.3; top +6.0 (repair's count)
     - n/a
     - tile +7.7; top -42.1 (repair's count, ``scan_en`` free)
     - top 0 first, 0 after repair
     - tile pass
     - tile global route byte-identical to T10
     - rl02
   * - R04
     - top
     - route of G18 (worktree, six threads, 21 iterations)
     - -431.1 (route stage report, ``scan_en`` free)
     - n/a
     - -60.3 FF (``scan_en`` free)
     - n/a
     - 478 (306 M3 shorts to VDD or VSS at the rail stacks); RL01 at 66.96 um: 4,405 after iteration 15
     - core_clk 502.7 ps mean, 544.0 ps latest
     - g18
   * - D13
     - top
     - change stage on R04 (worktree, six threads), stopped in iteration 3 of its third attempt
     - -49.7 (change stage repair's count)
     - n/a
     - -60.3 FF (repair's count, ``scan_en`` free); 586 hold buffers
     - n/a
     - 65,844 after iteration 0, 22,001 after iteration 3 (453 cells moved); after DRT-1231, 71,139 and then 27,855 after iteration 3
     - n/a
     - g18
   * - E01
     - top
     - change stage on R04 with no cell moved (worktree, six threads), stopped after iteration 2
     - -49.7 (repair's count)
     - n/a
     - -60.3 FF (repair's count, 8 ps margin); 586 hold buffers
     - n/a
     - 24,970, 10,640 and 9,774 after iterations 0 to 2
     - n/a
     - e01
   * - H08-H12
     - top
     - probes on R04: hold repair at no margin, R04 read back, each repair's cost to the router, setup by threshold voltage alone
     - -109.7 by threshold voltage alone (H12)
     - n/a
     - -48.9 FF at no margin, 136 buffers (H08)
     - n/a
     - 169 after 30% of iteration 0 read back (H09); 15,841 after iteration 0 for the repairs (H11)
     - n/a
     - e01
   * - E02
     - top
     - change stage on R04, no cell moved, hold repaired to 0 ps (worktree, six threads)
     - -49.7 (repair's count)
     - n/a
     - -48.9 FF (repair's count); 136 hold buffers
     - n/a
     - 22,742 after iteration 0, 7,234 after iteration 3; after DRT-1231 at iteration 4, 7,669 after iteration 10
     - n/a
     - e01
   * - RL03
     - both
     - ``make signoff`` through every step (clone of RL01 and RL02, inputs of ``8e3a488``): route, change and final stages of the top, sign-off of both levels, own checks
     - -104.4 (sign-off, func SS)
     - -2,939 (sign-off, func SS, 88 endpoints)
     - -6.8 SS / -24.9 FF func, -49.6 FF shift (sign-off)
     - 0 (RL02's global route)
     - 496 after the route stage, 2,090 after the change stage, 2,095 at sign-off (775 shorts)
     - cells 51,465; 71.1% with tiles; SLVT 6.4%
     - rl03
   * - E03
     - top
     - change stage on RL03's route with the router up to iteration 10 (worktree of ``fae3751``, eight threads)
     - -37.2 (repair's count)
     - n/a
     - -51.5 FF (repair's count); 294 hold buffers
     - n/a
     - as RL03 to iteration 3 (2,090), then 1,534, 1,193, 1,021, 897, 854, 791 and 694 after iterations 4 to 10; no DRT-1231
     - n/a
     - e01
   * - RL04
     - both
     - ``make signoff`` in RL03's clone on ``1283d5f`` (the change stage's router up to iteration 10): change and final stages of the top, sign-off of both levels, own checks
     - -98.6 (sign-off, func SS)
     - -2,549 (sign-off, func SS, 88 endpoints)
     - -13.9 SS / -26.2 FF func, -51.0 FF shift (sign-off)
     - 0 (RL02's global route)
     - 694 at sign-off (394 shorts, 338 of them on M3)
     - 71.1% with tiles
     - rl04
   * - O01
     - top
     - placement and trial route at the 32.40 um strip, shared launch set (RTL of ``8e3a488``)
     - -62.2 (placement)
     - -2,908.8
     - n/a
     - 470,171 (trial)
     - n/a
     - strip 8,122 um², 63.1%
     - o01
   * - O02
     - top
     - as O01 with the column launch (``7ea3a12``), density 0.78
     - -134.4 (placement)
     - -25,251.8
     - n/a
     - 224,730 (trial)
     - n/a
     - strip 9,476 um², 73.6%
     - o01
   * - O03
     - top
     - as O02 at 38.88 um, survive flags registered
     - -193.9 (placement, tiles' stall pins)
     - -24,794.8
     - n/a
     - 78,638 (trial)
     - n/a
     - strip 9,498 um², 61.5%
     - o01
   * - O04
     - top
     - as O03 at 43.20 um
     - -175.4 (placement)
     - -27,601.0
     - n/a
     - 30,705 (trial)
     - n/a
     - strip 9,504 um², 55.4%
     - o01
   * - O05
     - top
     - as O03 at 47.52 um
     - -183.3 (placement)
     - -16,607.5
     - n/a
     - 4,322 (trial)
     - n/a
     - strip 9,505 um², 50.3%
     - o01
   * - O06
     - top
     - as O03 at 51.84 um
     - -183.2 (placement)
     - -6,769.9
     - n/a
     - 1,012 (trial)
     - n/a
     - strip 9,526 um², 46.2%
     - o01
   * - O07
     - top
     - 47.52 um, alignment chains under their columns, collector centred, increment cones at 300 ps (``7e54ba8``)
     - -107.9 (placement)
     - -6,148.1
     - n/a
     - 408 (trial)
     - n/a
     - strip 9,447 um², 50.0%
     - o01
   * - O08
     - top
     - as O07 at 43.20 um
     - -131.0 (placement)
     - -10,248.1
     - n/a
     - 2,401 (trial)
     - n/a
     - strip 9,428 um², 54.9%
     - o01
   * - O09
     - top
     - as O07 at 51.84 um
     - -94.0 (placement)
     - -8,536.8
     - n/a
     - 8 (trial)
     - n/a
     - strip 9,462 um², 45.9%
     - o01
   * - G19
     - top
     - tree and global route stages on O07's placement (47.52 um, column launch)
     - n/a (both modes with ``scan_en`` free, not read)
     - n/a
     - n/a
     - 81,522 in the stage's first route (trial on the placed netlist: 408); repair not finished
     - n/a
     - 13,196 core_clk sinks; 830 delay buffers after the balance
     - g19
   * - G20
     - top
     - as G19 on O09's placement (51.84 um)
     - n/a
     - n/a
     - n/a
     - 63,828 in the stage's first route (trial: 8); stopped
     - n/a
     - 10,039 hold buffers in the tree stage
     - g19
   * - HO01
     - top
     - hand-off views of RL03's final databases (``make handoff``, worktree of ``34ed055``); ``make check-handoff`` passes at SS, TT and FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ho01
   * - H13
     - top
     - probe: G20's tree database with its 10,039 hold buffers taken out, placement parasitics, FF
     - n/a
     - n/a
     - 2,260 endpoints short (``scan_en`` free), 1,681 of them scan inputs, 862 below -20 ps
     - n/a
     - n/a
     - n/a
     - c18
   * - C18
     - top
     - tree stage on O09's placement (51.84 um) with a builder tree on each column tap and the chains threaded by clock arrival (worktree); global route stage stopped in its repair
     - n/a (``scan_en`` free, not read)
     - n/a
     - repair: 2,038 endpoints (``scan_en`` free)
     - 16,432 in the stage's first route
     - n/a
     - 3,622 hold buffers, 1,011 delay buffers
     - c18
   * - H14
     - top
     - probe: C18's tree database without its hold buffers, placement parasitics, FF
     - n/a
     - n/a
     - 1,662 endpoints short, 1,289 data inputs (758 below -20 ps, the feed into column 0), 233 scan inputs
     - n/a
     - n/a
     - n/a
     - c18
   * - C19
     - top
     - as C18 with the balance on the global route in two rounds (tree stage only)
     - n/a
     - n/a
     - repair: 2,018 endpoints (``scan_en`` free)
     - n/a
     - n/a
     - 3,493 hold buffers, 1,107 delay buffers
     - c18
   * - C20
     - top
     - as C19 with a builder tree on the strip tap; global route stage stopped in its repair
     - n/a
     - n/a
     - repair: 1,565 endpoints (``scan_en`` free)
     - 8,168 in the stage's first route
     - n/a
     - 2,250 hold buffers, 314 delay buffers
     - c18
   * - C21
     - top
     - as C20 with the stage's repair on a global route's parasitics; stopped in its setup repair
     - -232.3 (repair's count after 4,260 iterations, ``scan_en`` at 0)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,948 setup endpoints on the global route
     - c18
   * - P14
     - top
     - C20's tree on a new placement at density 0.72 (worktree); global route stage failed on its overflow limit
     - -69.2 (placement); -266.0 (global route stage, repair's count)
     - -3,963.4 (placement)
     - -15.3 SS / -21.2 FF after the stage (``scan_en`` free)
     - 1,569 first, 4,289 last
     - n/a
     - 1,974 + 1,404 hold buffers (tree, global route stages)
     - c18
   * - P15
     - top
     - C21's flow at density 0.72 with the front end's region 150 um wide and the collector 50 um east; stopped in the tree stage
     - -66.0 (placement)
     - -5,728.5 (placement)
     - n/a
     - n/a
     - n/a
     - n/a
     - c18
   * - P16
     - top
     - ``7d51a99`` on P14's placement; stopped in the tree stage's setup repair (1,255 iterations past its bound of 300)
     - -69.2 (placement); -256.5 (tree stage's repair on the global route)
     - -3,963.3 (placement)
     - n/a
     - n/a
     - n/a
     - n/a
     - c18
   * - P17
     - top
     - P16 with the front end between columns 1 and 2 and the collector below columns 2 and 3
     - -103.1 (placement)
     - -6,200.5 (placement)
     - n/a
     - n/a
     - n/a
     - n/a
     - c18
   * - P18
     - top
     - the retimed feed (review R21, ``d60e1e0``) on ``952a90a``'s flow; the tree stage stopped on ODB-0368
     - -111.4 (placement, column 1's base add)
     - -2,592.8 (placement)
     - n/a
     - n/a
     - n/a
     - 46,935 cells synthesized
     - c18
   * - P19
     - top
     - P18 with the column base adders' cones at 300 ps
     - -100.4 (placement, the increment register at the west end)
     - -742.9 (placement, 48 endpoints, none on the feed)
     - n/a
     - n/a
     - n/a
     - 47,334 cells synthesized
     - c18
   * - H15
     - top
     - probe: P21's tree database before repair on a global route, FF, ``scan_en`` free, one and two corners loaded
     - n/a
     - n/a
     - -165.2 FF, 1,383 endpoints (fast corner alone); -168.6 FF, 1,411 (both)
     - n/a
     - n/a
     - n/a
     - p21
   * - H17
     - top
     - probe: P27's global route database routed again (ten rounds), FF alone, ``scan_en`` free
     - n/a
     - n/a
     - -115.5 FF, 929 endpoints, mostly into column 2
     - n/a
     - n/a
     - n/a
     - p21
   * - P21
     - top
     - P20's placement (51.84 um) with the repairs on SPEF; stopped in the global route stage's repair
     - -100.4 (placement)
     - -742.9 (placement)
     - 2,409 tree-stage hold buffers, -9.09 ns left
     - 5,251 in the stage's first route
     - n/a
     - n/a
     - p21
   * - P22
     - top
     - P21 with the front end's registers over 170 um; stopped in the global route stage's repair
     - -43.7 (placement)
     - -887.3 (placement)
     - 2,534 tree-stage hold buffers, -3.64 ns left
     - 7,410 in the stage's first route
     - n/a
     - n/a
     - p21
   * - P23
     - top
     - P21 with ABC's buffers removed before global placement; stopped at placement
     - -201.3 (placement)
     - -1,682.4 (placement)
     - n/a
     - n/a
     - n/a
     - n/a
     - p21
   * - P24
     - top
     - P22 with ABC's buffer chains put in parallel; stopped in the global route stage
     - -32.1 (placement)
     - -594.5 (placement)
     - 2,200 tree-stage hold buffers, -4.61 ns left
     - n/a
     - n/a
     - n/a
     - p21
   * - P25
     - top
     - P24 with the front end at the die's centre; stopped at placement
     - -194.2 (placement)
     - -12,259.2 (placement)
     - n/a
     - n/a
     - n/a
     - n/a
     - p21
   * - P26
     - top
     - P24 at a 56.16 um strip with 18 um bands, global route stage (failed on its overflow limit)
     - -147.5 (the stage's setup repair on SPEF, func)
     - n/a
     - 2,286 tree-stage and 162 stage hold buffers, none left
     - 187 in the first route, 26 in the last
     - n/a
     - n/a
     - p21
   * - P27
     - top
     - P24 at a 60.48 um strip with 20 um bands, global route stage passed
     - -86.0 (the stage's setup repair on SPEF, func; the collector's skid gate enable)
     - -9,700.6 (508 endpoints, same)
     - 2,068 tree-stage and 905 stage hold buffers, -13.6 left (``scan_en`` free)
     - 23 in the first route, 0 in the last
     - n/a
     - n/a
     - p21
   * - G27a
     - top
     - probe: P27's global route database timed on its stored route, ``scan_en`` free
     - -657.2 (``scan_en`` to ``div_q``/SE, a path no sign-off mode times)
     - n/a
     - -106.9 FF
     - n/a
     - n/a
     - n/a
     - r05
   * - G27b
     - top
     - probe: as G27a with ``scan_en`` at 0
     - -60.2 (the skid gate's enables from ``quad_ready``)
     - -5,203.1 (274 endpoints)
     - -22.4 SS, -106.9 FF (core_clk to axi_clk scan links, two corners)
     - n/a
     - n/a
     - n/a
     - r05
   * - P28
     - top
     - P27's placement with the skid gate's copies at 20 registers; tree and global route stages passed
     - -79.3 (the stage's last route, func; ``transfer_edge_a_q`` to ``feed_base``; skid enables -56.9)
     - -4,791.9
     - 1,002 tree-stage and 779 stage hold buffers; -19.9 SS, -104.6 FF after the stage (``scan_en`` free)
     - 11 in the first route, 0 in the last
     - n/a
     - n/a
     - r05
   * - P29
     - top
     - skid enable from registers, synthesis to the global route stage (passed)
     - -73.5 (the stage's last route, func; ``block_q`` to ``feed_base``; no skid enable)
     - -4,894.2 (234 endpoints)
     - 1,074 tree-stage and 654 stage hold buffers; -34.1 SS, -109.5 FF after the stage (``scan_en`` free)
     - 5 in the first route, 0 in the last
     - n/a
     - n/a
     - r05
   * - R05
     - top
     - detailed route of P27's global route database (eight threads), in its last iteration after 7 h 8 min, ended by the session's end
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,424 after iteration 16, 5,982 after 17, 3,602 after 18, 2,901 after 19
     - n/a
     - r05
   * - T16
     - tile
     - RTL to sign-off on the files of ``0e881c6`` (empty build folder, four threads, beside R05's route)
     - +8.3 (sign-off)
     - 0
     - +7.7 (sign-off)
     - n/a
     - 1 after the route stage; sign-off's routing passes
     - 3,135.9 um2 of cells
     - r05
   * - R06
     - top
     - probe: P29's global route database with the rail stacks narrowed to two cuts by a probe script, detailed route with the flow's script (eight threads), stopped in iteration 16
     - n/a
     - n/a
     - n/a
     - n/a
     - 54,850 after iteration 0, 7,922 after 3, 956 after 10, 305 after 15, nearly all in 20 x 26 um of column 0's band
     - n/a
     - r06
   * - G30
     - top
     - probe: clock arrival of every register of P29's global route database by its gate or tap (SS, late)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r06
   * - P30
     - top
     - rail stacks two cuts wide; direct and early registers behind the strip tap's delay buffers, direct ones split by region; power grid stage to the global route stage (passed)
     - -81.0 (the stage's last route; ``transfer_edge_a_q`` to ``feed_base``)
     - -6,567.6 (294 endpoints)
     - 2,478 tree-stage and 936 stage hold buffers; -45.8 SS, -131.7 FF after the stage (``scan_en`` free)
     - 0 in the last route
     - n/a
     - n/a
     - r06
   * - P31
     - top
     - P30 with a tree buffer beside the strip tap, the strip tap on the H's west arm, hold buffers from the kit's HB cells, and ``quad_ready`` through ``mauke_late_select``; synthesis to the global route stage (passed)
     - -62.0 (the stage's last route; the buffer to ``quad_data``)
     - -1,853.7 (169 endpoints)
     - 1,529 tree-stage (HB4) and 51 stage hold buffers; -33.6 SS, -93.5 FF after the stage (``scan_en`` free)
     - 0 in the last route
     - n/a
     - 47,384 cells, 7,158.2 um2 (synthesis)
     - r06
   * - P32
     - top
     - P31 with the strip tap on the H's first buffer; tree and global route stages from P31's placement (passed)
     - -44.0 (the stage's last route; ``transfer_edge_a_q`` to ``feed_base``)
     - -725.0 (91 endpoints)
     - 1,303 tree-stage and 195 stage hold buffers; -13.0 SS, -109.8 FF after the stage (``scan_en`` free)
     - 0 in the last route
     - n/a
     - n/a
     - r06
   * - R07
     - top
     - detailed route of P31's global route database (make, eight threads, 2 h 11 min)
     - -99.7 (route stage report)
     - -14,854.2
     - -86.3 SS, -112.4 FF (``scan_en`` free)
     - n/a
     - 48,822 after iteration 0, 5,735 after 3, 595 after 10, 25 at the end
     - n/a
     - r06
   * - E04
     - top
     - change stage of R07 (make, eight threads), then the final stage after a probe connected 56 open supply pins (F04)
     - -107.4 (change stage report)
     - -4,335.8
     - 152 hold buffers; -13.1 SS, -114.8 FF (``scan_en`` free)
     - n/a
     - 1,282 after the change stage's ten iterations (25 before it)
     - 57,851 cells, 75.6% of the core with taps, SLVT 8.3%
     - r06
   * - R08
     - top
     - detailed route of P32's global route database (make, eight threads), in progress at landing
     - n/a
     - n/a
     - n/a
     - n/a
     - 49,856 after iteration 0, 547 after 9, 125 after 13
     - n/a
     - r06
   * - T17
     - tile
     - RTL to sign-off with the 0 ps minimum input delay on ``rst_n``, ``stall`` and ``scan_in`` (empty build folder, eight threads, about 50 min to the views)
     - +9.4 (sign-off)
     - 0
     - +8.5 (sign-off, FF); at FF in ``func`` ``rst_n`` +10.1, ``stall`` +7.5, ``scan_in`` +6.4 (flow probe, +29.2, +26.5 and +25.4 with the former 15 ps)
     - n/a
     - sign-off's routing passes
     - 3,135.6 um2 of cells
     - p33
   * - T18
     - tile
     - T17's flow stages again on ``9eec0d7`` (shift-mode flow, which a level without further modes does not use), eight threads; final database and views byte-identical to T17's
     - +9.4 (sign-off)
     - 0
     - +8.5 (sign-off, FF)
     - n/a
     - sign-off's routing passes
     - 3,135.6 um2 of cells
     - p33
   * - P34
     - top
     - placement of ``5311394``'s RTL with tile views estimated from the placed tile (worktree, four threads), the start of G31 and G32
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - p33
   * - G31
     - top
     - P34 through the tree and global route stages with the scripts of ``5311394`` (func only)
     - -37.9
     - -1,267.7
     - -37.0 SS func, -26.9 FF shift; shift skew 147.8 SS, 114.5 FF
     - 0
     - n/a
     - n/a
     - p33
   * - G32
     - top
     - P34 through the tree and global route stages with the shift-mode flow (five scenes)
     - -45.0
     - -941.0
     - -31.5 SS func, -23.8 FF shift and func at FF alone; shift skew 91.6 SS, 59.4 FF
     - 0
     - n/a
     - n/a
     - p33
   * - P33
     - top
     - ``9eec0d7`` from synthesis through the global route stage (admission by groups, shift-mode flow, T18's views), eight threads
     - -79.2 (``feed_base``; the buffer to ``quad_data`` -51.4)
     - -1,954.2
     - -3.0 SS func, -2.1 SS and -6.9 FF shift, -6.9 func at FF alone; skew 136.5 SS in both modes
     - 0
     - n/a
     - 47,347 cells synthesized
     - p33
   * - G33
     - top
     - global route stage on P33's tree stage database with its 2,122 clock buffers and inverters kept (``dont_touch``), four threads
     - -45.6 (the front end's ``feed_base``; the buffer to ``quad_data`` -33.2)
     - -1,283.0
     - -8.8 SS func and shift, -8.0 FF; skew 83.1 SS in both modes, 67.5 FF
     - 0
     - n/a
     - n/a
     - r09
   * - C22
     - top
     - tree and global route stages on P33's placement with the clock cells kept and the balance's routes assigned by resistance (branch of ``04ba9cb``), four threads
     - -65.5 (``feed_base``; the buffer to ``quad_data`` -43.9)
     - -3,527.3
     - -16.7 SS func, -15.3 SS shift, -12.7 FF shift, -14.1 func at FF alone; skew 54.6 SS in both modes, 62.8 FF func, 56.4 FF shift
     - 0
     - n/a
     - n/a
     - r09
   * - R09
     - top
     - detailed route of P33's global route database (make, eight threads, 2 h 10 min)
     - -129.2 (route stage report)
     - -9,447.6
     - -11.8 SS
     - n/a
     - 50,139 after iteration 0, 912 after 9, 27 at the end (iteration 19)
     - n/a
     - r09
   * - E05
     - top
     - change stage of R09 (make, eight threads, commit ``1bac36e``: clock buffers and inverters kept)
     - -100.7 (change stage report)
     - -1,841.9
     - +10.1 SS, +0.9 FF (func and shift)
     - n/a
     - 787 after the change stage's ten iterations (27 before it)
     - 169 cells new or resized, 1,554 swapped in place, 436 nets routed again
     - r09
   * - F05
     - top
     - final stage of E05, sign-off and flat timing (sign-off alone on the machine, 41 min)
     - -100.7 (sign-off, 95 endpoints)
     - -1,835
     - every hold and output hold item passes; flat -0.8 FF func, -2.5 FF shift, +10.1 SS; skew 131.2 SS func, 132.0 SS shift, 69.6 FF
     - n/a
     - 759 by sign-off's count (197 shorts); DRC markers in M4, M5, V4, V5, V6; 71 LVS shorts
     - 126,517 um² die
     - r09
   * - P35
     - top
     - synthesis to placement again on ``62680a0`` (make, eight threads), to compare with P33
     - -85.0
     - -1,171.8
     - n/a
     - n/a
     - n/a
     - the same cells and places as P33, 120 of 62,061 instances in another orientation
     - r09
   * - T19
     - tile
     - tree stage to GDS with the clock cells kept (flow of ``43fe533``, final stage of ``b992696``), eight threads, and sign-off
     - +9.4
     - 0.0
     - +8.5
     - 0
     - 0
     - 21,360 cells synth; SIGNOFF PASS, 27 checks
     - p36
   * - P36
     - top
     - ``274b096`` (groups of one block row) from synthesis through the global route stage on T19's views, eight threads
     - -144.0 (``setup_valid`` through a hold buffer to ``u_digits_gate``; the repair's own count -34.2); placed -10.5
     - -4,840.9
     - -8.6 SS func, -9.5 SS shift, -11.4 FF shift, -13.6 func at FF alone
     - 2 in the first route, 0 in the last
     - n/a
     - 47,899 cells synthesized
     - p36
   * - R10
     - top
     - detailed route of P36's global route stage database (make, eight threads, 5 h 18 min)
     - -126.6 (route stage report)
     - -27,260.8
     - -25.0 SS
     - n/a
     - 55,739 after iteration 0, 343 after 16, 568 at the end (iteration 19), 557 of them over the compaction buffer
     - n/a
     - r10
   * - E06
     - top
     - change stage of R10 (make, eight threads, flow of ``de36f92``), stopped in its route with too little of the session left
     - -91.6 (sizing repair's own count)
     - -12,003.3
     - +0.05 (hold repair's own count)
     - n/a
     - 39,726 after iteration 0 of 10, 10,148 after 3; DRT-1231 at iteration 4, 49,405 after the new iteration 0, stopped there
     - 330 cells new or resized, 1,519 swapped in place, 892 nets routed again
     - r10
   * - T21
     - tile
     - synthesis to GDS and views on an empty build folder at ``8e19d22`` (the tile of ``b992696``), eight threads, and sign-off
     - +9.4
     - 0.0
     - +8.5
     - 0
     - 0
     - 21,360 cells synth; SIGNOFF PASS, 27 checks
     - p38
   * - P37
     - top
     - ``db279e8`` (groups of survivor pairs) from synthesis through placement on T21's views, eight threads; stopped in the tree stage
     - -141.5 (placed; ``increment_complement_q`` from ``transfer_edge_a_q``; ``setup_ready_q`` -130.1)
     - -46,418.1
     - +17.8 (placed)
     - n/a
     - n/a
     - 44,345 cells synthesized
     - p38
   * - P38
     - top
     - ``8ee10b1`` (per-lane stall term, increments' cone at 450 ps) from synthesis through the tree stage, four threads; the global route stage was stopped unfinished
     - -351.5 after the tree stage (``skid_full_q`` to the group gate enables, R29); placed -119.4 (``transfer_edge_a_q`` to ``feed_base``)
     - -153,663.1 (placed -20,958.7)
     - -10.8 SS func, -13.9 SS shift, -40.9 FF func and shift
     - n/a
     - n/a
     - 45,280 cells synthesized
     - p38
   * - P39
     - top
     - ``b0cdf7b`` with a cone target of 450 ps for ``feed_base``, placement only, eight threads
     - -153.3 (placed; increments' cone; ``setup_ready_q`` -143.0; ``feed_base`` -127.1)
     - -31,682.3
     - +17.5 (placed)
     - n/a
     - n/a
     - 45,756 cells synthesized; target not kept
     - p38
   * - P40
     - top
     - ``b0cdf7b`` with cone targets of 400 ps for ``setup_ready_q`` and the stall register, placement only, eight threads
     - -136.8 (placed; increments' cone; ``setup_ready_q`` -113.3)
     - -64,494.4
     - +18.3 (placed)
     - n/a
     - n/a
     - 45,782 cells synthesized; targets not kept
     - p38
