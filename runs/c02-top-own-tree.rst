.. ----------------------------------------------------------------------
.. c02-top-own-tree.rst
.. The top's own clock tree, runs C02 to C06 and G01
.. ----------------------------------------------------------------------

==============================================
Runs C02 to C06: the top's own clock structure
==============================================

These runs build the top's clock as the specification plans it (section 10,
reviews R8 and R9) with ``flow/mauke_fr/clock_tree.tcl``, which the tree
stage sources for the top in place of the common tree. All ran the tree
stage with four threads on the placed top of the current configuration
(P10's settings, placed again from commit cbe636a). Figures are at SS
without the OCV derates, on placement parasitics, from the stage's
``cts_tree_clocks.txt`` (before repair) and ``cts_clocks.txt`` (after).

Structure
=========

* An entry buffer at the ``clk`` pin. Its net feeds, unbalanced, the divider
  register and the test multiplexer's clock input (the early tap of R8).
* An H across the strip top to one root per column in its west channel, and
  per column an H-tree up the channel: a trunk buffer midway between the
  branch points, one branch for rows 0 and 1 and one for rows 2 and 3, each
  at equal wire to its two tiles' ``clk`` pins.
* A register tap per column, from the column root: every register whose only
  tile links (through buffers and inverters) go to that column's row-0 tile
  moves there, behind a copy of its clock gate with the same enables (R9).
  954 registers moved.
* A strip tap for all other gates and registers, and a buffer after the test
  multiplexer for the AXI registers.
* The tree builder builds only below the taps and the gates.
* Every register group is then delayed, by buffers ahead of its gate or tap
  buffer, to the tiles' mean ``clk`` pin arrival plus the tile's mean
  insertion (210.1 ps, run T08).
* ``stall`` and the core reset reach the tiles by the same kind of tree.

Tile ``clk`` pins arrive at 320.2 to 321.6 ps (run C02): entry 32.8 ps, the
strip H 112.5 and 170.9 ps, the column root 208.1 ps, the trunk 274.2 ps, the
branch 314.4 ps. That is within the top's 345 ps share; the wires of 50 to
132 um between the skeleton's buffers take most of it.

Runs
====

==========  =====================================================  =========  =========  ==============
Run         Change                                                 Mean (ps)  Max (ps)   Outcome
==========  =====================================================  =========  =========  ==============
C02         first own tree; the first of three passes of delay     541.4      610.6      stopped: the
            buffers took 22 ps a stage and overshot by up to                             padding
            58 ps                                                                         overshot
C03         stall and reset trees; first pass at 28 ps a stage     531.4      584.9      hold repair
            (three passes, 302 buffers)                                                   moved the AXI
                                                                                          registers to
                                                                                          1,139 ps
C04         divider's path to the multiplexer kept from repair     529.0      581.7      func setup
            (its other loads behind a buffer of their own)                               -52.8 ps
C05         gates over 128 registers split by region (17 gates,    531.0      567.7      func setup
            67 copies), 103 trees                                                        +6.3 ps
C06         delay shared ahead of each tap; trees without          528.3      576.3      func setup
            non-default rules (743 delay buffers)                                        -42.8 ps
C07         the collector's gates split at 40 registers (24        532.8      563.9      func setup
            gates, 162 copies, 198 trees, 1,679 delay buffers)                           -2.9 ps
==========  =====================================================  =========  =========  ==============

C03: the hold repair of the stage buffered the divider register's output,
which is both data (its own toggle and ``axi_phase``) and the source of
``axi_clk``. The AXI registers moved from 545 to 1,139 ps, and 4,022 hold
buffers went in. C04 moves every other load of the divider's nets behind a
buffer of their own and sets the path from the divider to the multiplexer
``dont_touch``.

C04: after repair, func setup (``scan_en`` at 0, placement parasitics, read
by a probe session on ``cts.odb``) was -52.8 ps, TNS -132.5 ps, led by the
enables of the collector's clock gates: the skid gate's 556 registers had a
tree of about 250 ps below the gate, so the gate's clock came that much
before the registers'. C05 splits every gate with more than 128 registers
into copies by region, each with a shallow tree. Func setup then read
+6.3 ps, TNS 0 (same probe). Func hold was -61.8 ps at two AXI registers'
scan inputs from the ``scan_in`` ports, and -5.1 ps at transfer registers
behind the setup ports.

C06 read -42.8 ps (TNS -325.3 ps, 15 endpoints), all at the enables of the
collector's gates: the skid gate's copies of 111 registers had trees of
about 125 ps below them, and the gate's setup time is 70.8 ps. C07 splits
the collector's gates at 40 registers: -2.9 ps, TNS -4.2 ps.

Hold repair at the tree stage (``scan_en`` free) inserted 4,032 buffers in
C04, 4,269 in C05, 4,060 in C06 and 4,458 in C07, for 2,186, 2,299 and 2,017
endpoints in the first three. A count on C04's
database: 1,342 of the buffers drive scan inputs, 355 data inputs, and the
rest drive other hold buffers. The scan links between registers of
different groups carry the groups' residual skew.

The divider's clock arrives at 91.0 ps (the early tap) and is left out of
balancing, as R8 plans. Its own register is therefore 440 ps ahead of the
core registers; the die-wide skew figure leaves it out, and says so.

G01
===

G01 ran the global route stage on C04 (ten rounds a route). With the
tree's non-default rule on the root net of each of its trees, the router
took the rules off one net at a time (GRT-0273) and ran ten more rounds
after each, about four minutes a net. It was stopped after three nets.
C06 builds the trees with ``-apply_ndr none``.
