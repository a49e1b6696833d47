.. ----------------------------------------------------------------------
.. integration.rst
.. Rules for placing Mauke-FR in the GPU
.. ----------------------------------------------------------------------

===============================
Mauke-FR Integration Notes
===============================

Mauke-FR is delivered as one hard block (``mauke_fr``) for each graphics
cluster, with its 16 tiles merged into it. It takes one clock, two
synchronous resets and one supply pair, and its ports are specified in the
Mauke-FR Interface. The design is described in the Mauke-FR Specification.

Every position, size and timing figure in these notes is that of the
layout of release run RL03 (a 397.44 x 333.45 um die with a 75.60 um strip
of the top's logic under the tile array), and of the hand-off views that
run HO01 wrote from RL03's final databases (``make handoff
HANDOFF_RUN=RL03 HANDOFF_COMMIT=8e3a488``). The outline is being redesigned
to the 397.44 x 290.25 um target of the Mauke-FR Specification, section
8.3, so the outline, the pin positions along the west edge, the bump grid
and every clock and port figure will change with the next layout. The pin
tables of section 2 are generated from the hand-off LEF and are made again
by ``make pin-map``.

The top is not signed off. RL03's sign-off left routing (2,095 router
violations, 775 of them shorts), LVS (125 traced shorts), DRC (122
markers on a fifth of the die), slack (setup -104.4 ps at SS, hold
-24.9 ps at FF in ``func`` and -49.6 ps at FF in ``shift``), clock slew
and pin slew open, each listed in ``signoff/pending``. The GDS carries
those shorts, and the timing models carry those paths.

1 Views
=======

``make handoff`` writes the views into ``build/handoff/`` from the final
databases of one ``make signoff`` run and from nothing else, and
``build/handoff/manifest.txt`` names the run, the commit of its inputs
and the commit that wrote the views, with the SHA-256 of every input and
of every view. Each Liberty file also names its origin in its
``comment`` attribute, and the LEF in its first line. ``make
check-handoff`` checks the views (section 8). The views of HO01 are
listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - File
     - Size
     - Models
     - Leaves out
   * - ``mauke_fr.gds``
     - 167.4 MB
     - Full layout, the tile's layout placed 16 times
     - Nothing (it holds RL03's 775 router shorts)
   * - ``mauke_fr.lef``
     - 110 kB
     - Outline, 705 signal pins on their sides and layers, ``VDD`` and
       ``VSS`` as the M9 straps, every layer from M1 to M9 blocked over
       the whole die
     - The M1 and M2 rail ends and the M8 stubs at the die edge, antenna
       data
   * - ``mauke_fr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 531 kB each
     - ``func`` at one corner each on the routed parasitics: input setup
       and hold, clock to output, ``rst_n`` to ``setup_ready``, and the
       clock's insertion as its clock tree path
     - OCV derates and uncertainty, the earliest clock to output, scan
       shift, power
   * - ``mauke_fr.v``, ``mauke_tile.v``
     - 8.8 MB, 2.8 MB
     - Routed netlists of the top and of the tile
     - Fill, decap and tap cells, supply connections
   * - ``mauke_fr.spef``, ``mauke_tile.spef``
     - 179.4 MB, 47.6 MB
     - Extracted parasitics, one set for every corner (the kit has one set
       of rules), equal to sign-off's extraction but for the date
     - Nothing beyond the kit's rules
   * - ``mauke_fr_func_ss.sdc`` and five more
     - 311 to 325 kB
     - Both modes at each corner as sign-off read them, with port delays
       against the register that sign-off found nearest the mean arrival
     - Nothing; the files differ by corner only in those registers

The timing models were written in one OpenROAD session per corner, with
only that corner's Liberty files loaded, from the committed constraints
without a driving cell. The writer gives no arcs to ports that a clock
defined inside the block times, so the ``s_axi_`` arcs are computed by
the hand-off script in the writer's own terms and added against ``clk``.
Their clock to output is a single value at the 4 fF load of the port
budget, while the other outputs have a table over load. The models carry
the test ports only in part (setup and hold on 5 of the 8 ``scan_in``
bits and clock to output on ``scan_out[7]`` alone), and scan shift must be
timed on the netlist and SPEF with the ``shift`` constraints.

2 Outline and pins
==================

The setup, AXI4-Lite, reset and test ports are on the west edge of the
strip, on M4 and M6, and the ``quad_`` ports, ``quad_ready`` and ``clk``
on the south edge at the centre, on M5 and M7. No pin is on the north or
east edge, and no signal of the top runs over a tile.

.. include:: integration_pins.rst

3 Clocks
========

The block takes one clock, ``clk`` (``core_clk``, 888.8 ps). ``axi_clk``
is ``clk`` divided by 2 inside the block and is not a port. Its rising
edges are the ``clk`` edges that end a cycle in which ``axi_phase`` is
high, and ``axi_phase`` is low for as long as the core reset holds the
divider. The AXI4-Lite master is clocked by ``clk``, changes its
``s_axi_`` outputs and samples the ``s_axi_`` inputs only at the end of a
cycle with ``axi_phase`` high, and states its paths to and from the block
as two-cycle paths of ``clk`` with the ``axi_phase`` enable as their
reason.

The insertion delay and skew of both clocks at RL03 are given in the next
table, from flat timing of the routed die (``make flat-timing``, with the
5% OCV derates) and from sign-off's port register arrival.

=====================================  ===============  ===============
Figure (ps)                            SS               FF
=====================================  ===============  ===============
``core_clk`` insertion, least          404.9            246.7
``core_clk`` insertion, mean           466.8            282.8
``core_clk`` insertion, latest         549.2            337.9
``core_clk`` skew, all registers       144.3 (open)     91.2
``core_clk`` port registers, mean      494.1            295.3
``core_clk`` port registers, most off  38.8             33.8
``axi_clk`` insertion, least           497.1            268.4
``axi_clk`` insertion, mean            504.7            275.4
``axi_clk`` insertion, latest          507.6            278.4
``axi_clk`` skew                       10.6             10.0
``axi_clk`` port registers, mean       504.7            275.4
=====================================  ===============  ===============

The specification's limits are 595 ps of insertion for ``core_clk``,
714 ps for ``axi_clk`` and 100 ps of skew in each. The ``core_clk`` skew
at SS misses its limit (earliest register ``launch_base_q[481]``). The port
registers, which set the port budgets, lie within 38.8 ps of their mean at
SS (the row "most off") against sign-off's 44.4 ps.

Every port budget counts from the mean clock arrival at the block's port
registers, so a neighbor is balanced against the block by clocking its
own registers on these paths at that arrival: 494.1 ps after the clock
edge at ``clk`` at SS and 295.3 ps at FF. The coarse-raster stage, which
drives the ``setup_`` ports and takes ``setup_ready``, and shader launch,
which takes the ``quad_`` ports and drives ``quad_ready``, then have the
whole of their budget in section 4. A neighbor register clocked earlier by
some amount gains that amount of setup on paths into the block and loses
it on paths out of it, and the reverse holds for hold. The AXI4-Lite
master's registers are balanced the same way, against 504.7 ps at SS and
275.4 ps at FF.

The timing models carry the insertion as the clock tree path of ``clk``,
listed in the next table from HO01's models (no derates). The least value
is the divider, which is clocked from an early tap and left out of
balancing, and the latest is a collector register. Neither is the port
registers' mean, and the neighbors balance against the mean above.

======================  ========  ========  ========
Clock tree path (ps)    SS        TT        FF
======================  ========  ========  ========
least, rise             71.8      57.9      50.7
latest, rise            548.4     412.7     337.3
======================  ========  ========  ========

4 Port budgets
==============

The budgets of each mode are given in the next table, against the mean
arrival of the clock named at the port registers, with a
BUFx2_ASAP7_75t_R driver and a 4 fF load (Mauke-FR Specification, section
12.1). The GPU's side of each path has the budget, and the block the rest
of the cycle.

=====  ==============================================  =======  =========  ======  ========
Mode   Ports                                           Dir      Max        Min     Clock
=====  ==============================================  =======  =========  ======  ========
func   ``setup_*``, ``quad_ready``, ``rst_n``,         in       355 ps     0 ps    core_clk
       ``scan_in``
func   ``quad_*``, ``setup_ready``, ``axi_phase``,     out      400 ps     0 ps    core_clk
       ``scan_out``
func   ``s_axi_*``                                     in, out  890 ps     0 ps    axi_clk
func   ``test_mode``, ``scan_en``                      in       held at 0
shift  every input but ``clk`` and ``s_axi_*``         in       355 ps     0 ps    core_clk
shift  every output but ``s_axi_*``                    out      400 ps     0 ps    core_clk
shift  ``s_axi_*``                                     in, out  890 ps     0 ps    core_clk
=====  ==============================================  =======  =========  ======  ========

``core_clk`` runs at 888.8 ps in ``func`` and 10 ns in ``shift``, where
``test_mode`` and ``scan_en`` are 1 and ``axi_clk`` is ``clk``. Two paths
need attention in the GPU floorplan. ``rst_n`` reaches ``setup_ready``
through one AND gate, leaving 108.8 ps inside the block (888.8 - 355 -
400 - 25), so the coarse stage's ``rst_n`` driver and ``setup_ready``
receiver must be registers placed at the block's west edge beside the two
pins. ``quad_ready`` drives the buffer admission in the same cycle, so it
must leave a register of shader launch.

The models give the block's side of each path relative to the clock edge
at ``clk``, with the insertion included. HO01's figures for each group of
ports are listed in the next table, as the range over the group's bits and
both edges. Clock to output is at 4 fF.

============================  ===================  ===================  ===================
Figure (ps)                   SS                   TT                   FF
============================  ===================  ===================  ===================
``setup_`` fields, setup      -348.1 to -242.7     -262.2 to -200.8     -213.5 to -164.1
``setup_`` fields, hold       299.0 to 409.3       237.6 to 302.7       190.0 to 246.1
``setup_valid``, setup        -122.3 to -104.3     -115.9 to -112.8     -110.9 to -109.9
``quad_ready``, setup         -51.6 to -46.0       -18.4 to -17.2       2.7 to 5.4
``quad_ready``, hold          350.4 to 369.7       266.1 to 278.7       219.1 to 227.5
``rst_n``, setup              -178.5 to -173.2     -137.3 to -129.3     -106.1 to -94.7
``s_axi_`` inputs, setup      -348.8 to -93.9      -255.5 to -86.4      -204.0 to -76.1
``s_axi_`` inputs, hold       308.9 to 409.7       225.6 to 298.3       181.3 to 232.7
``quad_`` clock to output     647.7 to 872.6       448.6 to 595.2       335.5 to 444.9
``s_axi_`` clock to output    657.6 to 733.8       460.9 to 511.2       349.7 to 385.5
``setup_ready`` clock to out  789.2 to 791.1       582.6 to 584.8       462.4 to 465.5
``rst_n`` to ``setup_ready``  82.1 to 84.9         62.1 to 64.6         51.1 to 53.0
============================  ===================  ===================  ===================

The ``s_axi_`` figures are against the ``clk`` edge that is an
``axi_clk`` edge. The models hold the latest clock to output of each port
only, and serve hold checks with it too. At the same corner the earliest
arrival was up to 46.5 ps sooner at SS, 31.9 ps at TT and 23.0 ps at FF
(HO01's check, ``s_axi_wready`` at each), so hold at the receiving
neighbor is checked with that much in hand, or on the netlist and SPEF.

5 Resets
========

Both resets are synchronous and active low. The sequence from power-up,
or for a joint reset, is listed in the next table, with cycle N the first
``clk`` cycle with ``rst_n`` high.

=====  ===============================================================
Step   Action
=====  ===============================================================
1      ``clk`` runs, ``test_mode`` and ``scan_en`` are 0, ``rst_n`` and ``s_axi_aresetn`` are low, and the AXI4-Lite master holds its valid signals low
2      ``rst_n`` stays low for at least 4 ``clk`` cycles
3      ``rst_n`` rises at the start of cycle N; ``axi_clk`` restarts with rising edges at the ends of cycles N+1 and N+3 (edges N+2 and N+4)
4      ``s_axi_aresetn`` stays low at both of those edges, that is, for at least 4 ``clk`` cycles after ``rst_n`` rises
5      The master raises a valid signal only after an ``axi_clk`` edge that sampled ``s_axi_aresetn`` high
6      ``setup_ready`` can first be high in cycle N+4, so the first transfer is accepted at edge N+5 at the earliest, with the reset values of the sample count and positions
=====  ===============================================================

The minimum length of each reset is listed in the next table (Mauke-FR
Interface, section 6).

=========================  ============================================================  ==============================================
Reset                      Minimum                                                       Outcome
=========================  ============================================================  ==============================================
``rst_n`` alone            4 ``clk`` cycles (2 needed, 2 of margin)                      AXI4-Lite registers and handshakes keep their state
``s_axi_aresetn`` alone    2 ``axi_clk`` rising edges, counted only while ``rst_n`` is   the core runs on with the positions each
                           high                                                          transfer sampled
Both                       as above, with ``s_axi_aresetn`` low at edges N+2 and N+4     every register at its reset value
=========================  ============================================================  ==============================================

A master reset with the core must also assert ``s_axi_aresetn``, because
a core reset alone leaves a write or read in progress to complete after
the reset. The coarse stage may keep ``setup_valid`` high during a core
reset, since ``setup_ready`` is low whenever ``rst_n`` is low and until
cycle N+4. Transfers accepted before a core reset and quads not yet
delivered are discarded, so the coarse stage and shader launch are reset
with the block.

6 Scan and test
===============

The block uses full scan with eight chains, listed in the next table with
the lengths that the scan shift check flushed through RL03's routed
netlists.

==========  ==============================================================  ======
Chain       Path                                                            Flops
==========  ==============================================================  ======
0 to 7      ``scan_in[i]``, 1,084 of the top's flops, the four tiles of     3,756
            column i/2 (tile chain i%2, 668 flops each), ``scan_out[i]``
==========  ==============================================================  ======

The scan flops have inverting outputs, so each chain inverts from flop to
flop, which the pattern generator must model. A flush takes 3,756 shift
cycles at 100 MHz. The test controls are listed in the next table.

=============  ===========================================================================
Control        Use
=============  ===========================================================================
test_mode      1 in shift and capture: opens every clock gate and clocks the AXI registers from ``clk``
scan_en        1 in shift, 0 in capture and in functional operation
clk            100 MHz in shift and capture
=============  ===========================================================================

``test_mode`` switches the AXI registers' clock through a multiplexer
that is not glitch-free, so it changes only while ``rst_n`` and
``s_axi_aresetn`` are low, and both resets are applied again before
functional operation.

7 Power
=======

The block's supply pins are its M9 straps, 1.6 um wide at a 25 um pitch
for each net, and the package bumps land on them. The grid below runs
through the M8 mesh and the M7 straps to the tiles' M6 straps and the
rails of every row. The bump sites of RL03's die (``flow/mauke_fr/bumps.tcl``)
form a checkerboard at a 50 um pitch with 16 um pads, listed in the next
table by the centre of each site. Each bump lands on an M9 strap of its
own net under its pad. Rows give the y and columns the x of each site.

==========  ======  ======  ======  ======  ======  ======  ======
y / x (um)  48.72   98.72   148.72  198.72  248.72  298.72  348.72
==========  ======  ======  ======  ======  ======  ======  ======
291.725     VSS     VDD     VSS     VDD     VSS     VDD     VSS
241.725     VDD     VSS     VDD     VSS     VDD     VSS     VDD
191.725     VSS     VDD     VSS     VDD     VSS     VDD     VSS
141.725     VDD     VSS     VDD     VSS     VDD     VSS     VDD
91.725      VSS     VDD     VSS     VDD     VSS     VDD     VSS
41.725      VDD     VSS     VDD     VSS     VDD     VSS     VDD
==========  ======  ======  ======  ======  ======  ======  ======

Power at TT was 145.6 mW on RL03 (sign-off's power check, with the
activity of the top bench's sustained workload run ``test=workload``). Of
that, the 16 tiles count 118.7 mW, each with the 7.417 mW of the tile
bench's run ``test=random,seed=1``, because the top's run gives no
activity inside the tiles' views. At 0.70 V that is 208 mA in each rail,
or about 10 mA for each of the 21 bumps of a net if they share it evenly,
which was not analysed.

The specification's 3% static drop per rail is shared out between the
two levels, because their drops add. The shares and RL03's figures are
listed in the next table.

=======  =======  ==========================  ==========================  ===========================
Rail     Limit    Tile (share 1.0%)           Top (share 2.0%)            Sum (``make ir-sum``)
=======  =======  ==========================  ==========================  ===========================
VDD      3%       0.216%                      1.097%                      1.312%
VSS      3%       0.244%                      1.819%                      2.062%
=======  =======  ==========================  ==========================  ===========================

Drop in the package and the bumps is not included. SLVT cells are 6.4% of
the top's cells and none of the tile's (``make check-die`` on RL03),
against the specification's 35%.

8 Checks and open points
========================

``make check-handoff`` holds every view's port list to the RTL's (names,
directions and widths, and names alone in the GDS's labels), the LEF's pins to the
GDS's pin shapes and labels, and each model's port slacks and clock
insertion to the routed netlist's, timed in OpenSTA at the same corner
with the same context (no derate, no uncertainty, 4 fF loads), within
1 ps. On HO01's views every item passed at SS, TT and FF, with 1,058
port slacks compared at each. The largest difference was 0.41 ps (FF),
on the clock to output of ``axi_phase``, which is the model's table read
between its load points. ``make check-handoff-selftest`` shows the check
failing on a copy with the slow model under the fast name, one
LEF pin on the wrong layer and one netlist port bit dropped.

The following were not checked or are known to be missing.

- The top is not signed off (see the start of these notes), so the GDS
  holds router shorts and the models hold failing paths.
- The models carry no OCV derate or uncertainty, and their setup and
  hold values are taken at a zero input transition, so the GPU applies
  its own derates and slew.
- The models' single clock to output serves hold too, and is up to
  46.5 ps late for hold at SS and 23.0 ps at FF (section 4). Scan shift
  is not modelled, and the test ports only in part (section 1).
- The ``s_axi_`` arcs are computed by the hand-off script with the same
  rule that the check uses, so for them the check shows only that the
  models carry the netlist's timing at each corner.
- The static drop was analysed with ideal supplies along the whole of
  each M9 strap, not at the bump sites, so the drop from a bump along M9
  is not in the figures of section 7. Current per bump and per strap was
  not analysed.
- The tiles' share of power comes from the tile bench, not from the
  workload, and glitch power is left out.
- The LEF has no antenna data, and the GPU's own check must cover nets
  that cross the block's edge.
- The SDC files are not compared with the other views, because sign-off's
  own check holds their names to the layout.
