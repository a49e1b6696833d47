.. ----------------------------------------------------------------------
.. interface.rst
.. Mauke-FR ports, handshakes and register map
.. ----------------------------------------------------------------------

===================
Mauke-FR Interface
===================

Mauke-FR has three interfaces: a setup port that takes one triangle and one
tile per transfer, a quad port that delivers up to four quad records per
cycle, and an AXI4-Lite slave that holds the sample positions and count. The
setup and quad ports run on ``core_clk`` (port ``clk``). The AXI4-Lite slave
runs on ``axi_clk``, which is ``core_clk`` divided by 2 inside the block and
is shown at the boundary by ``axi_phase``. Every input is sampled at a rising
clock edge and every output changes only after one. The arithmetic, the quad
record and the output order are defined in the Mauke-FR Specification,
section 1, and the port budgets in its section 12.1.

1 Ports
=======

The ports of ``mauke_fr`` are listed in the next table in the order of the
module header. ``SAMPLE_LANES`` does not change any top port.

======================  ===  =====  ==========  ===================================================
Port                    Dir  Width  Clock       Description
======================  ===  =====  ==========  ===================================================
clk                     in   1                  ``core_clk``, 888.8 ps
rst_n                   in   1      core_clk    core reset, synchronous, active low
setup_valid             in   1      core_clk    transfer offered
setup_ready             out  1      core_clk    transfer taken, ANDed with ``rst_n``
setup_edge_a            in   96     core_clk    A of edge e in bits [32e+31:32e]
setup_edge_b            in   96     core_clk    B of edge e in bits [32e+31:32e]
setup_edge_c            in   96     core_clk    C of edge e in bits [32e+31:32e]
setup_triangle_id       in   6      core_clk    triangle ID, copied into every quad
setup_tile_x            in   10     core_clk    tile x position in 16-pixel units
setup_tile_y            in   10     core_clk    tile y position in 16-pixel units
quad_valid              out  4      core_clk    one bit per lane, filled from lane 0
quad_data               out  256    core_clk    lane i in bits [64i+63:64i]
quad_ready              in   1      core_clk    beat taken, one for all lanes
s_axi_aresetn           in   1      axi_clk     AXI reset, synchronous, active low
s_axi_awvalid           in   1      axi_clk     write address valid
s_axi_awready           out  1      axi_clk     write address ready
s_axi_awaddr            in   12     axi_clk     write address (bits 1:0 ignored)
s_axi_wvalid            in   1      axi_clk     write data valid
s_axi_wready            out  1      axi_clk     write data ready
s_axi_wdata             in   32     axi_clk     write data
s_axi_wstrb             in   4      axi_clk     byte strobes
s_axi_bvalid            out  1      axi_clk     write response valid
s_axi_bready            in   1      axi_clk     write response ready
s_axi_bresp             out  2      axi_clk     OKAY (00) or SLVERR (10)
s_axi_arvalid           in   1      axi_clk     read address valid
s_axi_arready           out  1      axi_clk     read address ready
s_axi_araddr            in   12     axi_clk     read address (bits 1:0 ignored)
s_axi_rvalid            out  1      axi_clk     read data valid
s_axi_rready            in   1      axi_clk     read data ready
s_axi_rdata             out  32     axi_clk     read data
s_axi_rresp             out  2      axi_clk     always OKAY
axi_phase               out  1      core_clk    high in the core cycle that ends on an ``axi_clk`` rising edge
test_mode               in   1      static      1 in scan shift and capture
scan_en                 in   1      static      scan shift enable
scan_in                 in   8      core_clk    scan chain inputs
scan_out                out  8      core_clk    scan chain outputs
======================  ===  =====  ==========  ===================================================

No input reaches an output through logic alone, except ``rst_n``, which
gates ``setup_ready`` through one AND gate. The AXI4-Lite slave has no
``AxPROT`` ports. ``test_mode`` and ``scan_en`` are 0 in functional operation.

2 Setup port
============

A transfer is accepted at a rising ``clk`` edge at which ``setup_valid`` and
``setup_ready`` are both high. The setup fields are sampled only at that edge,
so they may change freely in any other cycle, and ``setup_valid`` may be
lowered before a transfer is accepted. ``setup_ready`` does not depend on
``setup_valid``.

The rules for ``setup_ready`` are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Condition
     - ``setup_ready``
   * - Transfer accepted at edge 0, one pass
     - Low in cycles 0 to 2, high in cycle 3 at the earliest, so transfers
       can be accepted every four cycles.
   * - Transfer accepted at edge 0, two passes (sample count above
       ``SAMPLE_LANES``)
     - Low in cycles 0 to 6, high in cycle 7 at the earliest.
   * - Output backpressure (internal stall)
     - Low in every cycle in which the transfer register will not load.
       A transfer offered then waits, and is never lost or overwritten.
   * - ``rst_n`` low
     - Low in the same cycle, the first cycle of the reset included.
   * - After a core reset
     - Low until the core cycle after the second ``axi_clk`` rising edge
       after the reset (see section 6).
   * - Any other cycle
     - High.

A transfer samples ``SAMPLE_COUNT``, ``SAMPLE_POS_LO`` and ``SAMPLE_POS_HI``
at the edge that accepts it, with the values in force in the cycle before
that edge. It keeps them until its last quad has been delivered.

3 Quad port
===========

A beat is taken at a rising ``clk`` edge at which ``quad_ready`` is high and
``quad_valid`` is not 0. Every valid lane of the beat is taken together.
``quad_valid`` is one of 0000, 0001, 0011, 0111 and 1111, and lane i carries
the quad record in ``quad_data[64i+63:64i]``. While ``quad_ready`` is low and
``quad_valid`` is not 0, ``quad_valid`` and the valid lanes of ``quad_data``
hold their values. ``quad_ready`` may be
high in any cycle, and it may depend on ``quad_valid``, because
``quad_valid`` does not depend on ``quad_ready`` within a cycle. The data of
a lane whose ``quad_valid`` bit is 0 has no meaning.

Quads leave in transfer order, block order and quad order, and each surviving
quad leaves exactly once. A beat can carry quads of up to four blocks and
up to four transfers. With ``quad_ready`` held high, the port carries four
quads per cycle for fully covered blocks. ``quad_valid`` is low from the cycle after
``rst_n`` is first low.

4 AXI4-Lite slave
=================

4.1 Clock and phase
-------------------

``axi_clk`` is not a port. Its rising edges are the ``clk`` edges that end a
cycle in which ``axi_phase`` is high, and the AXI4-Lite slave samples its
inputs and changes its outputs only at those edges. A master clocked by
``clk`` must therefore drive the ``s_axi_`` inputs from registers that load
only at the end of a cycle with ``axi_phase`` high, and sample the ``s_axi_``
outputs at the same edges. Every edge that ``axi_phase`` announces occurs,
even when ``rst_n`` falls in that cycle, and ``axi_phase`` is low while the
core reset holds the divider. In ``axi_clk`` terms the slave is an ordinary
AXI4-Lite slave, and the master must follow the protocol's rules, in
particular holding its valid signals low during ``s_axi_aresetn``.

4.2 Register map
----------------

The registers are listed in the next table. Address bits 1:0 are ignored,
and every register is 32 bits wide.

==========  ===============  ======  =============  =============================================
Offset      Name             Access  Reset value    Fields
==========  ===============  ======  =============  =============================================
0x000       ID               RO      0x4D46_0108    31:16 0x4D46, 15:8 0x01, 7:0 ``SAMPLE_LANES``
0x004       SAMPLE_COUNT     RW      0x0000_0001    3:0 sample count, legal 1, 2, 4 or 8, other bits read 0
0x008       SAMPLE_POS_LO    RW      0x0000_0000    byte s = {sy_s, sx_s} for samples 0 to 3
0x00C       SAMPLE_POS_HI    RW      0x0000_0000    byte s-4 = {sy_s, sx_s} for samples 4 to 7
others      reserved         none    reads 0        writes ignored
==========  ===============  ======  =============  =============================================

The ID reset value is given at ``SAMPLE_LANES`` = 8, and its low byte follows
the parameter. In each position byte, bits 3:0 hold sx_s and bits 7:4 hold
sy_s, both as 4-bit two's-complement sixteenths of a pixel from the pixel
centre. After reset every sample sits at the centre and the count is 1.

4.3 Writes and reads
--------------------

``s_axi_awready`` and ``s_axi_wready`` are independent registers. Each is
high while its holding register is empty and no write response is pending,
and each falls at the edge of its own handshake. The
address and the data can be handed over in either order or together. The
write is performed at the first ``axi_clk`` edge after both are held, and
``s_axi_bvalid`` is high from that edge until the B handshake. Only one write
is outstanding. Both ready outputs rise again at the edge of the B handshake,
so the next address or data is accepted at the following edge at the
earliest.
``s_axi_wstrb`` selects the bytes written. The outcome of each kind of write
is listed in the next table.

=========================================================  =============  ========
Write                                                      Effect         bresp
=========================================================  =============  ========
SAMPLE_COUNT, ``wstrb[0]`` set, bits 3:0 = 1, 2, 4 or 8    count written  OKAY
SAMPLE_COUNT, ``wstrb[0]`` set, bits 3:0 other             ignored        SLVERR
SAMPLE_COUNT, ``wstrb[0]`` clear                           no change      OKAY
SAMPLE_POS_LO, SAMPLE_POS_HI                               strobed bytes  OKAY
ID                                                         ignored        OKAY
reserved                                                   ignored        OKAY
=========================================================  =============  ========

``s_axi_arready`` is high while no read is pending. It falls at the AR
handshake edge and rises again at the R handshake edge. The read data is captured
at the AR handshake edge from the register values of the cycle before it, and
``s_axi_rvalid`` is high from that edge until the R handshake. Reads of
reserved offsets return 0. ``s_axi_rresp`` is always OKAY. Reads and writes
are independent of each other.

5 Collisions and ordering
=========================

The outcome of every case in which requests meet on one register or resource
is listed in the next table. Edges are ``axi_clk`` rising edges unless
``clk`` is named.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write is performed at the edge of an AR handshake to the same
       register
     - The read returns the old value.
   * - AW and W handshakes and an AR handshake to the same register at one
       edge
     - The read returns the old value, because the write is performed at the
       next edge.
   * - AR handshake after the edge at which a write is performed
     - The read returns the new value.
   * - AW before W, W before AW, or both at one edge
     - The same write, performed at the first edge after the later of the
       two handshakes.
   * - A second AW or W offered before the B handshake
     - Not accepted until the B handshake. Its ready stays low.
   * - A read while a write is outstanding
     - Served independently. Its order against the write follows the first
       three rows.
   * - A write to SAMPLE_COUNT or SAMPLE_POS_* while transfers are in flight
     - Transfers accepted at a ``clk`` edge up to and including the edge at
       which the write is performed use the old value. Later transfers use the
       new one. Transfers already in the pipeline are never changed.
   * - Writes to SAMPLE_COUNT, SAMPLE_POS_LO and SAMPLE_POS_HI that belong
       together
     - There is no atomic update. A transfer accepted between the writes uses
       a mix of old and new values, so the coarse stage holds off transfers
       until every B response has returned when a consistent set is needed.
   * - ``quad_ready`` low while the compaction buffer is full
     - ``quad_valid`` and ``quad_data`` hold. The next block waits in the
       skid register. The array stalls, and ``setup_ready`` goes low, once
       another block for the buffer reaches the alignment output behind
       it, so a transfer can still be accepted while the skid alone holds
       a block. Nothing is
       lost or repeated, and the output resumes in order at the first edge
       with ``quad_ready`` high.
   * - ``setup_valid`` high in the first cycle of a core reset
     - Not accepted, because ``setup_ready`` is ANDed with ``rst_n``.
   * - ``s_axi_aresetn`` low only while ``rst_n`` is low
     - No effect, except at the ``axi_clk`` edge that ends the first cycle
       of the core reset when ``axi_phase`` is high in it, which acts as in
       section 6.2 and does not count toward the minimum.

6 Resets at the ports
=====================

6.1 Core reset
--------------

``rst_n`` must be low for at least 4 ``clk`` cycles. Transfers accepted before
the reset and quads not yet delivered are discarded. A beat taken at the edge
that ends the first cycle of the reset is complete and correct, and
``quad_valid`` is low from the next cycle. ``axi_clk`` stops low during the
reset and restarts with a rising edge at the second ``clk`` edge after
``rst_n`` rises (edge N+2 when ``rst_n`` is high from cycle N). ``setup_ready``
can first be high in cycle N+4, so the first transfer is accepted at edge N+5
at the earliest.

The AXI4-Lite slave keeps its state through a core reset alone. The outcome of
``rst_n`` falling in each phase of an AXI handshake is listed in the next
table. In every case the ``s_axi_`` outputs hold while ``axi_clk`` is
stopped.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Phase when ``rst_n`` falls
     - Outcome
   * - ``axi_phase`` high in that cycle
     - The announced ``axi_clk`` edge occurs at the end of the cycle, and any
       handshake at that edge completes.
   * - Address or data held, the other not yet
     - Held. The missing half is accepted after ``axi_clk`` restarts.
   * - Both held, write not yet performed
     - Performed at the first ``axi_clk`` edge after the restart.
   * - ``s_axi_bvalid`` high
     - Stays high until the B handshake after the restart.
   * - Read pending or ``s_axi_rvalid`` high
     - Completed after the restart with the data captured at the AR
       handshake.

No write is lost or performed twice, and no read is answered twice, provided
the master keeps its own state through the core reset. A master that is reset
with ``rst_n`` must also assert ``s_axi_aresetn``.

6.2 AXI reset
-------------

``s_axi_aresetn`` must be low at 2 or more ``axi_clk`` rising edges, and only
edges while ``rst_n`` is high count. At every edge that samples it low the
slave accepts nothing, clears its handshake state, drops any write or read in
progress without a response, and loads the reset values of section 4.2. The
``s_axi_`` valid and ready outputs are low from the first such edge. Until
that edge the outputs keep their values, so the master ignores
``s_axi_bvalid`` and ``s_axi_rvalid`` from the cycle in which it asserts the
reset. The
three ready outputs rise at the first edge that samples ``s_axi_aresetn``
high, so an access offered in the first ``axi_clk`` cycle after the reset is
accepted at the edge after that one. The core keeps running, and transfers
keep the values they sampled.

6.3 Both resets
---------------

When both resets are applied together, ``s_axi_aresetn`` stays low until at
least 2 ``axi_clk`` rising edges after ``rst_n`` rises (edges N+2 and N+4).
The first transfer after the core reset is then accepted at edge N+5 at the
earliest and uses the reset values of the sample count and positions.
