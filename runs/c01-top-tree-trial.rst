.. ----------------------------------------------------------------------
.. c01-top-tree-trial.rst
.. First clock tree of the top with the common tree stage
.. ----------------------------------------------------------------------

=====================================
Run C01: top tree from the tile stage
=====================================

C01 ran the common clock tree stage (``make cts-mauke_fr``, four threads)
on the placed top of run P08, to see what the tile's approach gives at the
top before the planned tree (one H-tree per column in the west channel, the
divider on an early tap, reviews R8 and R9) is written.

The stage puts an entry buffer at the ``clk`` pin and then calls the tree
builder, which skips the root net because it already has a buffer::

    [WARNING CTS-0105] Net "clk" already has clock buffer clock_entry6396. Skipping...
    [WARNING CTS-0105] Net "clock_entry6387" already has clock buffer clock_entry6396. Skipping...

It then builds trees only below the 24 clock gates. On the tile the root net
carries a few gates and flops, so that is harmless (run T08, 32 ps of skew).
On the top the root net carries the 16 tiles' ``clk`` pins, every clock gate
and the ungated registers across 397 um, unbuffered. The clocks after the
tree are given in the next table.

==========  ======  =======  ==========  ==========  ==========  ==========
Clock       Corner  Sinks    Min (ps)    Mean (ps)   Max (ps)    Skew (ps)
==========  ======  =======  ==========  ==========  ==========  ==========
core_clk    SS      8,688    296.2       604.0       1,000.8     704.6
core_clk    FF      8,688    205.3       348.1       547.1       341.7
axi_clk     SS      154      988.4       993.4       1,000.8     12.4
==========  ======  =======  ==========  ==========  ==========  ==========

Before repair, setup read -517.4 ps and hold -494.1 ps at SS. The stage now
repairs setup with ``scan_en`` at 0 and then hold with it free, as the
placement stage does. The repair was stopped by hand after 530 iterations at
-187.1 ps, with 769 endpoints still failing (the ``stall`` and ``rst_n``
inputs of the tiles and ``scan_out`` first), because no repair can make up
for an unbuffered root.

The result sets the next step for the top: its own clock structure, as
planned, in place of the common stage. Not run: global route, routing and
sign-off of the top.
