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
the strip height that the top's global route called for. R14 to R20 come
from the review of the column feed revision (Mauke-FR Specification,
sections 2.2, 3.2, 8.3 and 8.4), which read only the requirements and the
revised specification; its timing figures in R17 and R18 are estimates from
the kit's Liberty on sized cells, not runs of the design. R21 comes from the
setup timing of the revised top with global route parasitics. Its fix
retimes the column feed and keeps the ports, the latency and the feed's
width; it has not had an independent review. R22 to R24 come from a
review of the skid enable revision (specification section 3.2), which read
only the requirements, the specification and the interface description,
worked the skid's cases cycle by cycle and found no change at the ports;
its power figure is an estimate from the kit's TT Liberty. R25 comes from
a throughput case worked on the RTL after the freeze. Its fix changes the
buffer's admission (specification sections 3.1, 3.2 and 3.4). The fix's
plan was reviewed against the requirements and the specification: the
review checked its admission conditions and packing window exhaustively
over every pair of head and next block patterns in a cycle model of its
own, found no error in them, and showed the limit that section 3.4 states
and the setup of the group gate enables as open. R26 comes from two
streams of real triangles that still ran at five cycles a transfer after
R25's fix. Its fix holds the buffer as groups of one block row
(specification sections 3.1, 3.2 and 3.4), and was reviewed against the
requirements, the specification and the interface description alone. The
review built a cycle model of the plan, of the earlier buffer and of two
buffers kept at slot granularity, saw each of its checks fail on a planted
fault, and ran the models on every transfer of two non-empty blocks and on
one million random triangles. R27 to R30 are its other findings. R31
comes from three streams of real triangles that still missed the required
rates after R26's fix. Its fix holds the buffer as twelve groups of two
that keep pairs of a row's survivors and raises the stall only when a
block waits behind the skid (specification sections 3.1, 3.2 and 3.4). A
review of a first form of that fix, with groups of half rows and a window
of eight groups, read the requirements, the specification and the
interface description alone, built a cycle model of its own and ran it on
6,000 random runs; R32 to R36 are its findings. A second review of the fix
as built, with the same reading, built its own cycle model, saw four
faults planted in the model caught, and ran it on about 17 million cycles
of repeated, alternating and distinct transfers with random and bursty
``quad_ready``; R37 to R39 are its findings. Each finding is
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
   * - R14
     - At L = 4 with a sample count of 8, block 0's second pass launches at
       edge 4, but the increments of samples 4 to 7 were on the feed only in
       the cycle before edge 3 and a 111·L-bit launch register loaded with
       the first pass does not keep them, so the second pass tests samples
       4 to 7 with the offsets of samples 0 to 3.
     - serious
     - At L < 8 each column keeps all eight samples' increments and loads
       its launch increments at every pass (specification section 2.2), as
       the shared set did before; the stage registers and the feed's A
       follow block 0's first pass only.
     - A bench build at SAMPLE_LANES = 4 with a sample count of 8 and
       back-to-back transfers with different positions: run two_pass of
       the four-lane build (``make bench-lanes4``).
     - met: all 11 runs of the four-lane build pass at commit
       ``8a826f6``. In two_pass 158 transfers followed the one before
       directly, 53 of them with new positions for samples 0 to 3, 65 for
       samples 4 to 7 and 15 with a change of passes. A copy of the RTL
       whose launch increments load with the first pass only fails 10 of
       the 11 runs, two_pass included, and passes all 11 runs of the
       eight-lane bench. A copy that takes samples 4 to 7 from the live
       feed in the second pass fails 9, two_pass included, while vectors,
       whose transfers do not follow each other directly, passes on it
   * - R15
     - Four copies of the launch and stage registers add about 4,500 scan
       flops (1,650 um²), which takes the top from 6,325.1 um² to about
       7,950 um² at the start of placement, 61.7% of the 32.40 um strip.
       At 52% the strip would be 38.88 um and the die 117,932 um², over the
       115,400 um² goal.
     - serious
     - None that keeps the feed at 669 bits; the stage copies are what
       narrow it. The strip follows from the revised top's synthesis and
       global route, and the die area goal and starting utilization stay in
       signoff/pending with their figures until one strip meets both.
     - Synthesis, check-die and the floorplan check of the revised top.
     - open: synthesis gives 7,146.6 um² (25.9% more), which
       fills 52% of a 38.88 um strip at the start (run O03)
   * - R16
     - At 70% of M4 and M6 the 839-track cut needs 32.9 um, more than the
       32.40 um strip, and the router reached only 21.0 tracks per um in
       RL03, at which the cut needs 41.04 um. The count leaves out the
       survive flags, stall, reset and clock wiring along the strip.
     - moderate
     - The strip height is taken from the top's global route, at 32.40 um
       first and at each grid step upward until there is no overflow.
     - Trial and stage global routes of the revised top, each with its
       congestion map.
     - open: trial routes overflowed from 32.40 um (224,730, run
       O02) to 47.52 um (408, O07) and left 8 at 51.84 um (O09);
       the tree and global route stages at 47.52 and 51.84 um
       overflowed at the west end (G19, G20)
   * - R17
     - Column 3's base path runs from S1 at the west end across 300 to
       375 um of feed and through a carry-save level and a 42-bit add into
       its launch register, estimated at 811 to 858 ps of the 863.8 ps at
       SS with derate and clock OCV.
     - moderate
     - Judged in the first placed run, where it failed. Bases that each
       column forms from its own registers (the tile origin on the feed,
       block steps from its copies of A and B) took the top's synthesis
       from 47,237 to 50,523 cells, beyond the size limit of 48,000, and
       were not kept. The paths are judged again on the tree and global
       route stage, whose repair sees the wire's layers.
     - Setup of the paths from S1 to each column's launch_base_q at
       placement, global route and sign-off.
     - open: the paths missed by up to 140.5 ps at placement
       (O03), by 81.8 ps with global route parasitics before repair
       and by 266.0 ps after the global route stage's repair (P14,
       ``north_base[2347]``); the add now leaves the feed's cycle (R21)
   * - R18
     - The front end hangs on the strip tap and column 0's stage and launch
       registers on column 0's tap, a few um apart. At FF a scan flop's
       clock-to-output of 23 to 38 ps against the 8 ps uncertainty and the
       OCV of a 325 ps non-common clock path leaves these hops 2 to 18 ps
       short of hold before skew, on about 1,200 inputs.
     - moderate
     - Balance the strip tap and the column taps in the tree stage and
       repair what remains with hold buffers, counted in the area.
     - Flat FF hold from the front end to the column registers after the
       tree, then sign-off FF hold.
     - open: the tree stage inserted 9,625 and 10,039 hold
       buffers (G19, G20), most of them at the front end and
       column 0. With trees on the column and strip taps, the chains
       threaded by clock arrival and a density of 0.72 it inserted 1,974
       (P14), and the global route stage 1,404 more; the placement
       estimate put column 0's registers 50 to 66 ps after the front
       end's at FF where the global route did not (probe H14), so the
       stage now repairs on a global route. The retimed feed (R21) adds
       about 1,080 direct register links in column 0; on its placement the
       tree stage found 2,072 hold endpoints on the global route and its
       repair, at about 3.6 s an iteration, still left -13.1 ns of TNS
       after 680 iterations (P19). With the repair on the global
       route's parasitics kept as SPEF it ran in about five minutes: 1,969
       endpoints and 2,286 buffers at 56.16 um (P26), 2,068 buffers with
       -0.40 ns of TNS left at 60.48 um (P27), then 162 and 905 more in
       the global route stage (P27: -13.6 ps left, ``scan_en`` free). Probe H15 found the cause on the global route:
       the balance holds the groups at SS, where the front end's clock is
       mostly cell delay and column 0's mostly wire delay, so at FF
       column 0 is clocked up to 92 ps later. Flat FF hold has not been timed on the revised top
   * - R19
     - If the early survive register kept loading during a stall, a block
       held at the alignment output would be offered with the next block's
       flags, so a covered quad could be dropped or an empty one sent.
     - moderate
     - The survive register is frozen with the alignment delays, the skid
       keeps the flags of a refused block with its masks, and second-pass
       flags use lane enable L + s (specification section 3.2).
     - Testbench runs packing and random (refusals followed by stalls of
       one and several cycles).
     - met in RTL: the register is on the alignment gate and the
       skid holds the flags; runs packing and random pass
   * - R20
     - Document errors in the revised specification: the carry-save form
       of the increments, the earlier cut's count, the strip said to meet a
       cut that needs 32.8 um, the flop count of the earlier launch set, and
       a stray sentence in section 8.5.
     - moderate
     - Corrected in the specification.
     - None.
     - met
   * - R21
     - The column feed's wire to columns 1 to 3 (up to 300 um) shares a
       cycle with an adder. With global route parasitics on the placed and
       tree-built top at the 51.84 um strip (SS, ``func``, ``scan_en`` at
       0), 2,379 endpoints fail setup before the stage's repair (worst
       -405.8 ps) and -266 ps remains after it: S1's base register to
       column 3's launch base through the wire, a carry-save level and a
       42-bit add (-81.8 ps), and the partial product register through a
       37-bit final adder (about 430 ps) and four wire repeaters (about
       290 ps) to column 3's launch increments (-172.0 ps).
     - serious
     - Every feed field leaves a register at the west end and enters one
       under each column. The final adders move ahead of the increment
       register (444 sums in place of 888 carry-save bits), the precompute
       stage forms each column-0 base in one add, each column registers
       it with the valid and first-block flags before its own add, and one
       edge register holds A, then B. Latency and port behaviour are
       unchanged, the feed is 669 bits, and the top holds 131 fewer flops
       (specification section 2.2).
     - Both top benches, a cycle comparison of the ports with the RTL
       before the change (``tb/run_compare.sh``), the sign-off's function
       checks, the top's synthesis, and setup of the feed's paths at
       placement and global route.
     - open: in RTL both benches pass (11 of 11 runs at eight and at four
       lanes), the port comparison with commit ``4e48334`` found no
       difference in 1,200,000 cycles at each lane count, and sign-off's
       function checks pass (100% of lines and branches, every drawn
       mutant caught). At placement of commit ``a63acef`` (51.84 um,
       ideal clocks) every feed
       endpoint meets setup, the column bases by 107.2 ps and the launch
       increments by 387.8 ps, and the worst path is the increment stage
       at the west end (-64.1 ps). The tree and global route stages have
       not been run on it
   * - R22
     - The skid's enable no longer takes ``quad_ready``, but admission and
       head retirement still reach the buffer's clock gate enables in the
       same cycle. A collector gate copy is clocked about 139.7 ps ahead of
       the port registers (run P27), so such an enable has about 369 ps
       after the input's 355 ps, where a D pin has 508.8 ps. On P27's
       global route (func, SS) eight of the buffer's gate enables missed
       setup from ``quad_ready``, by up to 25.1 ps (probe G27b).
     - moderate
     - Each of the buffer's group gate enables and the packer's lane gate
       enables is formed for both values of ``quad_ready`` from
       registers, and ``quad_ready`` selects between the two at the gate
       (specification sections 3.2 and 12.4). On P29's global route the
       buffer's enables had missed setup from ``quad_ready`` by up to
       54.1 ps (22 endpoints).
     - Setup of the gate enables at global route (run P31) and at
       sign-off; the top bench, the port comparison with the earlier RTL
       and an equivalence run of the buffer and packer (run record of
       P31).
     - met at global route: no path from ``quad_ready`` fails setup at
       the end of P31's global route stage (SS, func); the buffer's own
       paths to its gate enables miss by up to 33.5 ps (8 endpoints).
       Top bench 11 of 11, port comparison 0 mismatches, equivalence
       8,159 of 8,159 (``runs/r06-route-grid-and-strip-clock.rst``).
       Sign-off open
   * - R23
     - The collector's gates are copied at 40 registers a copy because
       their enables come late in the cycle. With the skid's enable from
       registers only, its 15 copies have no such reason.
     - minor
     - The skid's gate takes the common limit of 128 registers a copy
       (specification section 10).
     - The tree stage's gate copy count and the skid enable's setup at
       global route.
     - open: judged in run P29
   * - R24
     - The skid now loads in every cycle that offers a block with
       survivors (every cycle of the sparse-block workload), where it
       loaded only on a refusal. Estimated from the kit's TT Liberty for
       about 570 registers: 0.7 mW in such a cycle, 1.2 mW at most, against
       145.6 mW for the whole top in RL03. The specification gave no
       figure for it.
     - minor
     - The estimate stands in section 3.2; the power is taken again from
       the workload's activity at sign-off of the revised netlist.
     - Sign-off's power check on the workload run.
     - open
   * - R25
     - Sample count 1 with both position registers 0, edge 0 (A, B, C) =
       (-1, -4, 181), edges 1 and 2 (0, 0, 1), tile (0, 0), and
       ``setup_valid`` and ``quad_ready`` high. Block 0 has survivors in
       quads 0 to 4 and block 1 in quad 0, and blocks 2 and 3 are empty.
       Block 0 keeps 12 slots for its fifth quad after its first packing
       cycle, so block 1 is refused and the array stalls. The stream runs
       at 5 cycles a transfer (block rate 80%, 1.20 quads a cycle) where
       the output can carry it at 4, at eight lanes and at four. Every
       block whose fifth survivor lies in quads 4 to 7 costs up to one
       cycle, however lightly the output is loaded.
     - serious
     - A block takes one group when all its survivors lie in one half and
       two otherwise, and keeps a group while the group holds one of its
       survivors. An offered block is admitted when at most one block
       remains after packing and the groups in use with its own number
       three or fewer, on the packing and the holding path, for the
       skid's block and for the merged block of two passes. A one-hot
       register per block half gives its group to the output selects
       (specification sections 3.1, 3.2 and 3.4).
     - Testbench run workload's light stream at eight and at four lanes
       (``light_period_cycles`` must be 4), runs packing and random (every
       quad exactly once), sign-off's function checks, and setup of the
       buffer's paths at global route.
     - met in RTL: ``light_period_cycles`` 4 at eight and at four lanes,
       with the other workload figures unchanged (block rate 100, quad
       rate 100, mixed stream 4 cycles and latency 12 at eight lanes, and
       50, 100, 8 and 13 at four). Sign-off's function checks pass; the
       two control mutants that first survived are caught by the
       packing run's two-group stream and waiting consumer. The top
       synthesizes to 47,347 cells. The blocks that span both halves and
       were still refused are R26.
   * - R26
     - Reset registers (one sample at each pixel centre), tile (0, 0),
       ``setup_valid`` and ``quad_ready`` high. Stream A: edges (5, -14,
       1891), (7, -7, -308), (-13, 1, 1741), so block 0 has survivors in
       quads 1, 2, 3, 6, 7 and 11 and block 1 in quads 4 and 8. After its
       first beat block 0 keeps a group of eight in each half, and block
       1 needs two, so it is refused. Stream B: edges (-7, -10, 1580),
       (-16, -9, 4245), (1, 7, -456), so block 0 has survivors in quads 6
       to 14, block 1 in quad 4 and block 2 in quad 0. Block 0 and block 1
       fill the buffer's two block places, so block 2 is refused although
       a group is free. Both streams run at 5 cycles a transfer at eight
       lanes and at four, where the output carries them at 4.
     - serious
     - The 24 slots form a ring of six groups of four, one block row
       each. A block takes one group for each of its rows that holds a
       survivor, in row order from the tail, and is admitted when the
       group n - 1 places after the tail is free after this cycle's
       packing. The buffer holds any number of blocks, and the packer's
       window is the four groups from the head group. The group tag keeps
       the upper bits of the quad x and y, since block origins are
       multiples of four (specification sections 3.1, 3.2 and 3.4).
     - Testbench run workload's streams A and B at eight and at four
       lanes (``stream_a_period_cycles`` and ``stream_b_period_cycles``
       must be 4), the other workload figures, runs packing and random
       (every quad exactly once), sign-off's function checks, and the
       setup of the packing loop at global route (R29).
     - met in RTL: ``stream_a_period_cycles`` and
       ``stream_b_period_cycles`` 4 at eight and at four lanes (5 on the
       earlier RTL), with the other workload figures unchanged (block
       rate 100, quad rate 100, mixed stream 4, light stream 4 and
       latency 12 at eight lanes, and 50, 100, 8, 4 and 13 at four), and
       every bench run passes at both lane counts. The top synthesizes to
       47,899 cells. Left: the five-cycle class of section 3.4 (0.96% of
       random triangle streams in the review's model, 5.08% before), which
       R31 mends.
   * - R27
     - Stream B's third beat carries quads of blocks 0, 1 and 2, and a
       transfer of 13, 1, 1 and 1 survivors gives a beat of four blocks,
       so the specification's "a beat can carry quads of two blocks or
       two transfers" is false for the new buffer. A beat of four
       transfers also occurs: transfers whose only survivor is quad 0 of
       block 0, sent while ``quad_ready`` is low until the array stalls,
       leave with quads of four transfers in one beat once
       ``quad_ready`` rises.
     - moderate
     - Sections 1.6 of the specification and 3 of the interface
       description state up to four blocks and up to four transfers.
     - Runs random and packing, whose checker takes quads in order
       without a limit on the blocks of a beat.
     - met
   * - R28
     - Four lanes, sample count 8, positions at reset, ``quad_ready``
       high, the transfer with survivors in quads 2, 3, 7, 11 and 15 of
       block 0, 0, 4, 8, 9, 12 and 13 of block 1 and 14 quads of block 3,
       repeated. Block 1's merged block is refused, and the stall that
       follows freezes the array in a cycle whose alignment output holds
       a first pass, which offers nothing. The stream runs at 9 cycles a
       transfer where two passes allow 8. In the review's cycle model
       1,180 of 942,493 random triangles of up to 32 quads are affected.
     - minor
     - The stall is raised only when the skid will hold a block and a
       block that will be offered waits behind it (R31's fix and R37,
       specification section 3.2).
     - Testbench run workload's stream F and streams G1 and G2 at four
       lanes (8 cycles a transfer, or four quads a cycle for the 33
       quads of G1 and G2).
     - met in RTL: stream F 8 cycles a transfer at four lanes (9
       before), G1 and G2 four quads a cycle (97% before)
   * - R29
     - The packing loop's flag update now selects each window slot among
       six groups and clears each group through four head positions, and
       the admission reads the group n - 1 places after the tail through
       a 6:1 select. The same loop's gate enables missed setup at global
       route before (R22). No timing run backs the one-cycle loop of
       requirement item 5.
     - moderate
     - None in the logic. The loop is timed at the top's global route
       stage.
     - Setup of the buffer's and packer's paths at SS on the global
       route of the changed top.
     - open: the six row groups read -90.1 ps at the group gate enables
       on P36's global route and -126.6 ps after R10's route; the twelve
       pair groups of R31 read -351.5 ps there after P38's tree stage,
       from ``skid_full_q`` through the pair positions (about 1,050 ps of
       logic); the enables now take a registered pair count (commit
       ``b0f82dc``, specification section 3.2), which has no layout
       yet
   * - R30
     - Section 2.4 counts a block's latency in cycles without stall. In
       the review's model a light transfer reaches 14 wall cycles and a
       stream of full blocks 47, because stalled blocks wait in the
       pipeline for the output.
     - minor
     - None. The 17 cycles of requirement item 5 bound the pipeline, and
       a block that waits for the output is held by the output's rate,
       which no depth of pipeline changes. Section 2.4 says so.
     - Workload run's ``max_block_latency``.
     - no change
   * - R31
     - Reset registers, tile (0, 0), ``setup_valid`` and ``quad_ready``
       high, stream C of specification section 3.5 (edges (135, -108,
       -4779), (-35, 165, 1650), (-100, -57, 21624)): block 0 has
       survivors in quads 1, 2, 3, 6, 7, 11 and 15, block 1 in quads 0,
       4, 5, 8, 9 and 12. After block 0's first beat its quads 7, 11 and
       15 hold three row groups of four, block 1 needs four groups, and
       it is refused, so the stream runs at 5 cycles a transfer where the
       output carries it at 4. Stream E (17 quads a transfer) keeps the
       output at 3.40 quads a cycle, and stream F at eight lanes at 3.86.
     - moderate
     - The 24 slots form twelve groups of two. The survivors of each
       block row are paired in column order, a block takes one group for
       each pair, and the packer's window is the four groups from the
       head group. Admission reads the group n - 1 places after the tail
       for a block of n pairs (specification sections 3.1, 3.2 and 3.4).
     - Testbench run workload's streams C, E and F at eight and at four
       lanes, the other workload figures, runs packing and random (every
       quad exactly once), sign-off's function checks, and the setup of
       the packing loop at global route (R29).
     - met in RTL: streams C, E and F at their required rates at eight
       and at four lanes (C 4 cycles, E 100%, F 100% at eight lanes and
       8 cycles at four, against 5, 85%, 96% and 9 on the row groups of
       commit ``8e19d22``), with the other workload figures unchanged.
       The top synthesizes to 45,280 cells. The packing loop's setup is
       R29's.
   * - R32
     - Once the stall is raised only when a block waits behind the skid
       (R28's fix), the skid can hold a refused block while ``stall`` is
       low. The first text of the fix loaded the skid with the alignment
       output's block whenever ``stall`` was low and the block had a
       survivor. Read that way, at four lanes with sample count 8 and
       fully covered blocks back to back, the next block's first pass
       overwrites a refused merged block and its quads are lost.
     - serious
     - Section 3.2 states the load enable: ``stall`` low and a block at
       the alignment output that the buffer is offered (one pass or a
       second pass) with a surviving quad. While the skid is full and
       ``stall`` is low, the alignment output holds no such block.
     - Testbench runs packing (a refused last block at eight lanes and
       fully covered blocks back to back at four) and random, whose
       scoreboard checks every quad.
     - met in RTL: the refused-last-block cases deliver every quad
       within their bound at both lane counts, and a scratch build whose
       skid drops a refused block with nothing behind it fails them
   * - R33
     - A refused block is written into the skid, not into the buffer, at
       edge b+13, so the latency of section 2.4, counted to the write
       into the buffer, was not defined for it.
     - moderate
     - Section 2.4 counts to the write into the buffer or into the skid,
       and leaves out the cycles that a refused block waits in the skid,
       as it leaves out stall cycles.
     - Workload run's ``max_block_latency``, which counts the blocks that
       the buffer takes when offered.
     - text fixed; no run measures the latency of a refused block
   * - R34
     - The first form of the fix held each block half row in a group of
       two. In the review's cycle model the survive patterns X1 (one pass:
       block 1 quads 1, 3, 5, 7, 8, 9, 12, 14 and 15, block 2 quads 1, 2,
       5, 7, 9, 11, 13 and 15, blocks 0 and 3 empty) and X2 (two passes:
       block 0 quads 1, 3, 4, 7, 8, 10, 12 and 15, block 1 quads 2 and
       15, block 2 every quad, block 3 quads 0, 5, 7, 9, 10, 13 and 15)
       ran at 3.922 and 3.960 quads a cycle, where section 3.4 claimed
       four for every stream heavier than the output.
     - minor
     - Pairs of a row's survivors in column order, which run both
       patterns at 4.00 quads a cycle in the same model. Section 3.4
       gives no bound for every heavy stream and names the streams that
       are measured.
     - The cycle model of the review of R37 to R39, outside the
       repository. Neither pattern is shown to come from one triangle,
       so no bench run covers them.
     - met in the cycle model of the review of R37 to R39 (X1 and X2 at
       4.000 quads a cycle, no short beat); no bench run
   * - R35
     - The first form of the fix gave the packer a window of eight
       groups. Every group in use holds a survivor, so the first four
       survivors always lie in the four groups from the head, and the
       other four never supply a quad.
     - minor
     - A window of four groups (the eight oldest slots).
     - Runs packing and random.
     - met in RTL
   * - R36
     - The interface description's row on ``quad_ready`` held low while
       the buffer is full said that every refusal stalls the array.
     - minor
     - Section 5 of the interface description states the stall of
       section 3.2.
     - None (text).
     - met
   * - R37
     - Reset registers, eight lanes, ``quad_ready`` high, two triangles
       alternating at tile (0, 0): a wedge with survivors in quads 1 to 3,
       5 to 7, 9 to 11 and 13 to 15 of block 3 (edges (3328, 0, -532480),
       (-3328, -3296, 11923456), (0, 3296, -421888)) and one with
       survivors in quads 0 to 2, 4 to 6, 8 to 10 and 12 to 14 of block 0
       (edges (-3328, 0, 319488), (3328, 3296, 10227712), (0, -3296,
       421888)). Block 0 is refused, and the stall, raised from the next
       block's valid and pass bits, freezes the array for block 1, which
       is empty and is then dropped. The stream runs at 4.52 cycles a
       transfer where the output carries it at 4, and the same holds for
       the fully covered wedges (16 + 16 quads) and, at four lanes with
       sample count 8, for a triangle over blocks 2 and 3 alternating
       with one over block 0 (8.5 cycles where two passes allow 8).
     - moderate
     - The stall decision also takes the next block's survive flags,
       formed one cycle ahead for the survive register, so an empty
       block passes behind the skid (specification section 3.2).
     - Testbench run workload's alternating streams W12, W16 and H at
       eight and at four lanes and P2 at four (specification section
       3.5).
     - met in RTL: W12 and W16 4 cycles a transfer, P2 8 at four lanes
       and H four quads a cycle, at both lane counts (4.50, 4.50, 8.50
       and 3.90 quads a cycle on commit ``16be685``)
   * - R38
     - Reset registers, eight lanes, ``quad_ready`` high, two triangles
       alternating: edges (-379, -356, 89882), (563, 66, 17828), (-184,
       290, 67704), with block rows of 4, 4, 4, 4; 3, 2, 2, 1; 4, 3, 2, 1
       and no survivors, and edges (-118, 271, -21474), (70, -190,
       18060), (48, -81, 6864). A row with one or three survivors leaves
       half a group unused, and with R37's stall the output falls to 3.90
       quads a cycle. With R37's fix this pair keeps four quads a cycle,
       but in the review's model 26 of 1,500 heavy alternating pairs of
       random triangles still have short beats at eight lanes (1 with a
       buffer kept at slot granularity), and 1 of 1,500 light pairs runs
       slower than four cycles a transfer.
     - moderate
     - None. Pairs formed across rows, in quad order over the whole
       block, bring the model to 3 and 0 of 1,500, but need a 16:1 select
       for each pair slot, an estimated 7,000 cells more against the size
       limit of 48,000. Section 3.4 states the limit with these figures.
     - The review's cycle model, outside the repository.
     - open
   * - R39
     - Text. Section 3.1 said that the packer takes four survivors in
       every cycle, where it does so in every packing cycle. Section 3.4
       derived the five quads left at a refusal from the quad count,
       where it follows from a block's eight pairs at most, claimed a
       two-pass refusal is never followed by a stall (it is when a
       one-pass block or a bubble follows), and gave a model figure
       without saying that it covers repeated single transfers only.
       Section 2.4 did not say which reading of a block's acceptance the
       17 cycles use, and counted from the transfer handshake block 3 is
       written at edge 20 in two passes.
     - minor
     - Sections 2.4, 3.1 and 3.4 reworded.
     - None (text).
     - met
