.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings, fixes and the runs that cover them
.. ----------------------------------------------------------------------

========================
Mauke-FR Design Review
========================

The architecture was reviewed against the Mauke-FR requirements before
design work, by working concrete cases through it and recomputing its
budgets. Findings R1 to R9 come from that review. R10 to R12 come from the
same kind of review of the revised architecture, and R13 from a review of
the strip height that the top's global route called for. Each finding is
listed in the next table with its failing case, severity, fix, and the
testbench run or flow run that covers it. The fixes are part of the Mauke-FR
Specification. The status names the run that showed the fix holding, or says
why the finding is still open. The runs are those of the repository's run
table at the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With a stall decided one cycle ahead, the buffer sees a block that
       entered in the same cycle as occupying 16 slots, so sparse blocks run
       at one per two cycles. Ignoring that block instead puts 28 quads of two
       full blocks into 24 slots.
     - serious
     - Admission in the buffer's own cycle from the free count after packing
       and head retirement, a one-block skid register, and a stall set when
       the skid will be occupied.
     - Testbench runs workload (``block_rate_pct`` and ``quad_rate_pct`` at
       100) and random (every quad exactly once).
     - met: workload 100/100, random
   * - R2
     - A transfer is handed over while the stall is high, and the gated
       transfer register either misses it or overwrites the transfer whose
       block 3 is not yet stepped.
     - serious
     - ``setup_ready`` is registered from the same one-cycle-ahead decision
       as the stall.
     - Testbench run random (back-to-back transfers with output
       backpressure).
     - met: random
   * - R3
     - Counted from the handshake, two-pass block 3 is buffered after 19 or
       20 cycles, and under backpressure the count has no bound.
     - moderate
     - Latency counts stall-free cycles from a block's stepping to the write
       of its last quad (11 cycles, 16 from the handshake for block 3, after the precompute stage was added).
     - Testbench run workload (largest block latency).
     - met: workload, 11 (12 as measured)
   * - R4
     - Both resets fall and rise together. The divider is held, so
       ``axi_clk`` has no edge while ``s_axi_aresetn`` is low, and pending
       ``bvalid`` or ``rvalid`` survive.
     - serious
     - The AXI reset length is counted in ``axi_clk`` edges while ``rst_n``
       is high, at least 2 after ``rst_n`` rises.
     - Testbench run reset_both from a random start, and the four-state reset
       simulation.
     - met: reset_both, four-state reset run
   * - R5
     - A transfer is handed over in the cycle in which ``rst_n`` falls,
       before the registered reset acts, and is then cleared.
     - moderate
     - ``setup_ready`` is ANDed with the ``rst_n`` pin (a 108.8 ps
       port-to-port path).
     - Testbench run reset_core (``setup_ready`` low in every cycle with
       ``rst_n`` low) and sign-off timing of that path.
     - met: bench; the path by flat timing of the routed die, +9.8 ps
       setup at SS and +43.6 ps hold at FF (release run RL03); the
       sign-off's own report of that path has not been read
   * - R6
     - Row 3's scan outputs on the north edge and the ties of its southbound
       inputs have no route, because the north edge is the die edge.
     - moderate
     - Tile scan ports on the west edge, stitched in the west channel, and a
       4 um margin above row 3 for the ties.
     - Scan shift simulation through every chain, and the floorplan check.
     - met: scan shift through the eight chains of the routed top (release
       run RL03)
   * - R7
     - With the shared launch set at the centre, the shared data crosses the
       west half twice and the worst cut needs about 2,400 tracks against
       about 1,640 in a 45 um strip.
     - serious
     - Shared launch set beside edge setup at the west end. The worst cut
       then needs about 1,590 tracks in a 45 to 70 um strip.
     - Top global route without overflow, with its congestion map.
     - met at global route: at 66.96 um the stage left 356 overflows after
       repair (run G17); at 75.60 um, beyond the plan's 45 to 70 um, both
       routes of the stage ended without overflow (run G18); detailed
       route open: 2,095 router violations at sign-off, nearly all in the
       collector (release run RL03)
   * - R8
     - A divider balanced with the core registers gives 741 ps or more of
       ``axi_clk`` insertion against 714 ps.
     - serious
     - Divider on an early tap of the top trunk, left out of balancing.
     - Insertion-delay script on the routed top at the slow corner.
     - met: ``axi_clk`` insertion 507.6 ps at the latest register at the
       slow corner by flat timing of the routed die (release run RL03)
   * - R9
     - A column's base and alignment registers share only the clock root
       with row 0, and about 32 ps of OCV makes hold fail by 4 to 11 ps on
       about 1,000 bits.
     - moderate
     - Each column's base and alignment registers hang on that column's own
       trunk.
     - Flat timing of the whole die, hold at the fast corner.
     - met: flat timing of the routed die, column base to row 0 hold
       +21.3 ps and row 0 to alignment hold +2.1 ps at the fast corner
       (release run RL03)
   * - R10
     - Empty blocks take 16 buffer slots, so a stream with block 0 fully
       covered and blocks 1 to 3 empty takes more than four cycles per
       transfer.
     - serious
     - A block with no surviving quad is dropped at the buffer input without
       needing slots or the skid.
     - Testbench run workload (mixed stream at four cycles per transfer).
     - met: workload, 4 cycles a transfer
   * - R11
     - After a joint reset, the first transfers read a sample count and
       positions that have not yet had an ``axi_clk`` edge under
       ``s_axi_aresetn``.
     - serious
     - ``setup_ready`` stays low after a core reset until the core cycle
       after the second ``axi_clk`` rising edge.
     - Testbench run reset_both (first transfer uses the reset values).
     - met: reset_both
   * - R12
     - A core reset arriving in a cycle with ``axi_phase`` high cancels the
       announced ``axi_clk`` edge, so the master counts a handshake that the
       slave never sampled.
     - serious
     - Divider and ``axi_phase`` both use the registered reset, so every
       announced edge occurs.
     - Testbench run reset_both (``rst_n`` falling in each phase of each AXI
       handshake).
     - met: reset_both
   * - R13
     - At the planned strip height the top's global route stage on the
       built tree left 356 overflows after repair (66.96 um, run G17), and
       on an earlier placement 71 of the shared launch set's nets to row 0
       ran east through the row channel above row 0 (run RL01), with
       setup misses of up to 215.8 ps on them.
     - serious
     - The strip is 75.60 um, beyond the planned 45 to 70 um, and the die
       397.44 x 333.45 um. The column bases' stage register is placed in
       rows in the front end, so that its adders no longer crowd the corner
       under column 0.
     - Top global route without overflow; die, power grid, bumps, pins,
       tree and scan stitching worked through at the new height.
     - met at global route (run G18: 0 overflows in both routes); at the
       new height the static drop sum passes (1.312% VDD, 2.062% VSS) and
       the top is routed and signed off with open items (release run RL03)
