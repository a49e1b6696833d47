.. ----------------------------------------------------------------------
.. specification.rst
.. Mauke-FR design specification with floorplan and clocking
.. ----------------------------------------------------------------------

=========================
Mauke-FR Specification
=========================

Mauke-FR is the fine-raster quad coverage array of a GPU raster engine. It
takes one triangle and one 16x16-pixel tile per transfer from the coarse
stage, tests up to eight sample positions in every pixel against the three
edge functions, and delivers up to four covered 2x2 quads per cycle to shader
launch. It is built in the ASAP7 PDK at 1.125 GHz as a top level (``mauke_fr``)
and 16 placed instances of one hardened, logic-only tile (``mauke_tile``) in a
4x4 grid. The top steps each tile as four 8x8 blocks and sends the edge values
north through the columns. Each tile owns one quad of the block, tests its
samples and sends its mask south. The top collects the masks, drops the empty
quads in a compaction buffer and packs the rest onto a four-lane output.

The ports, handshakes and register map are specified in the Mauke-FR
Interface document, and the rules for placing the block in the GPU in the
Mauke-FR Integration Notes. The sizing parameter ``SAMPLE_LANES`` (L) is
8 by default and accepts 4 to 8. Widths below are given for general L, and
figures are given at L = 8 unless stated.

1 Function and arithmetic
=========================

1.1 Coordinates and edge functions
----------------------------------

Coordinates are in sixteenths of a pixel from the tile's top-left corner,
with x to the east and y down. Edge e (0 to 2) has 32-bit two's-complement
coefficients A, B and C, and its edge function is E = A·x + B·y + C'. Block b
(0 to 3) of the tile has bx = b[0] and by = b[1], in row-major order. Quad
(c, k) of a block has column c and row k (0 to 3, row 0 at the smallest y),
and its index in the block is q = 4k + c. Pixel p of a quad (0 top-left,
1 top-right, 2 bottom-left, 3 bottom-right) has px = p[0] and py = p[1], and
its centre is at

   x = 128·bx + 32·c + 16·px + 8,  y = 128·by + 32·k + 16·py + 8.

Sample s (0 to 7) adds its offset (sx_s, sy_s), each a 4-bit two's-complement
value in [-8, 7], from the ``SAMPLE_POS_LO`` and ``SAMPLE_POS_HI`` registers.

1.2 Top-left rule and coverage
------------------------------

An edge is a left edge when A > 0, and a top edge when A = 0 and B > 0. On
every other edge, a degenerate edge with A = B = 0 included, C' = C - 1.
Otherwise C' = C. Sample s of pixel p is covered when

   E_0(p, s) >= 0 and E_1(p, s) >= 0 and E_2(p, s) >= 0 and s < sample_count,

where E_e(p, s) = A_e·(x + sx_s) + B_e·(y + sy_s) + C'_e is exact.

1.3 Hardware decomposition
--------------------------

The hardware forms E in steps that give exactly the value above. The steps
are listed in the next table, with the stage that forms each term.

=================  ==============================================  ===============
Term               Value                                           Formed in
=================  ==============================================  ===============
Column base        C' + A·(128·bx + 32·c + 8) + B·(128·by + 8)     top, precompute to launch
Row base           column base + 32·k·B                            tile row step
Pixel value        row base + 16·px·A + 16·py·B                    tile
Sample increment   inc_s = A·sx_s + B·sy_s                         top, precompute to launch
Sample value       pixel value + inc_s (covered when >= 0)         tile sign test
=================  ==============================================  ===============

The increments use radix-4 Booth recoding of the 4-bit offsets, with the
partial products kept in carry-save form until the final add that precedes
the column feed, as in
"Asynchronous 16bit Multiplier with micropipelined structure", section 2. The
tile's sign tests and row step use carry-select adders after "Design of a Low
Power High Speed Conditional Select Adder/Subtractor for Next Generation ASIC
Library", sections II and III.

1.4 Value widths
----------------

Every sum that the hardware forms has the shape A·u + B·v + C' with
0 <= u, v <= 264. The largest coordinate is the row step of row 3, which
leaves the column's north end unused (v = 128 + 8 + 4·32 = 264). The
magnitudes of A and B are at most 2^31 and that of C' at most 2^31 + 1, so ::

   abs(A·u + B·v + C') <= 2^31·528 + 2^31 + 1 < 2^41

and edge values are carried as 42-bit two's-complement numbers that never
wrap. At the sample points themselves u, v <= 255 and abs(E) < 2^40. An
increment is bounded by abs(A·sx + B·sy) <= 2^31·8 + 2^31·8 = 2^35, and +2^35
occurs (A = B = -2^31, sx = sy = -8), so increments need 37 bits. C' can reach
-2^31 - 1 and is carried in the 42-bit width from the start.

1.5 Quad mask and record
------------------------

A quad's coverage mask has 32 bits, bit 8·p + s for pixel p and sample s.
Inside a tile the mask has 4L bits, bit L·p + s, and the top widens it. A quad
survives when its mask, after the lanes at or above the sample count are
cleared, is non-zero. The 64-bit quad record is laid out as in the next table.

=======  ============  =============================================
Bits     Field         Value
=======  ============  =============================================
31:0     mask          bit 8·p + s
44:32    quad x        setup_tile_x·8 + 4·bx + c (13 bits)
57:45    quad y        setup_tile_y·8 + 4·by + k (13 bits)
63:58    triangle ID   setup_triangle_id
=======  ============  =============================================

1.6 Output order
----------------

Quads leave in transfer order, in block order 0 to 3 within a transfer and in
quad order q = 0 to 15 within a block. Only surviving quads leave. A beat is
filled from lane 0 and can carry quads of up to four blocks and up to four
transfers.

2 Pipeline
==========

2.1 Stages
----------

A transfer accepted at core clock edge 0 is held in the transfer register
for four block cycles, and one block is stepped at every edge while
``stall`` is low. The stage of block b at each edge, counted without stall,
is given in the next table. Row k is counted from the south.

=========  ==========================================================================
Edge       Stage
=========  ==========================================================================
0          Transfer register loads the setup fields, the sample count and the eight positions, and the Booth digits of samples 0 to 3
b+1        Precompute: the column-0 base of the block (block 0 from the tile origin C' + 8·A + 8·B, blocks 1 to 3 from block 0's base in the origin register), and for block 0 A in the edge register and the increments of samples 0 to 3
b+2        S1 (block step): the block tag, and for block 0 B in the edge register and the increments of samples 4 to 7; each column's base stage register takes the column-0 base, and for block 0 its stage registers take A and the increments of samples 0 to 3
b+3        Column launch, one register set under each column: the column's base, the block valid, and for block 0 the column's copy of A, B and the increments (192 + 111·L bits); the block tag enters the tag pipeline at the west end
b+4+k      Tile row k input register (row step for row k+1 follows it)
b+5+k      Row k sign tests done, its mask in slot 0 of row k's southbound register
b+5+2k     Row k mask in slot k of row 0's southbound register
b+6+2k     Top capture register (four columns of row 0's four slots)
b+12       Alignment output: capture slots 0, 1 and 2 delayed by 6, 4 and 2 cycles, all 16 masks aligned
b+13       Block written into the compaction buffer, or into the skid register
=========  ==========================================================================

The precompute stage exists for timing. The front end's registers hold every
value that the columns need in final form, so the column feed leaves
registers at the west end and enters registers under the columns, and its
wire, up to 300 um to column 3, has a cycle with no adder in it. No logic
but the transfer register sits behind the setup port. The increments are
equal for every block of a transfer, so they are formed once, in the block-0
cycles, and each column's copy loads only with a transfer's first block.

Each column-0 base is one carry-propagate add in the precompute stage. For
block 0 the adder takes the tile origin C - 1 + 8·A + 8·B in carry-save
form from the transfer register, with the top-left keep bit as its carry,
and the origin register keeps the sum. For blocks 1 to 3 it takes the
origin register plus bx·128·A and by·128·B, the block index only masking
the two rows ahead of one carry-save level. The increment of a sample is
formed in one cycle from the Booth digit register and the transfer
register: the partial products, three carry-save levels and the final
37-bit add, whose sum the increment register keeps. Both paths stay at the
west end of the strip.

``setup_ready`` is high in cycle 3 of a transfer (its fourth cycle), so a
back-to-back transfer loads at edge 4, when block 3 of the previous one is
stepped. The block tag holds the triangle ID, the quad x and y bases, the
lane enables (bit s set when s < sample_count) and the pass bits. It travels
nine stages from the launch register to the alignment output.

2.2 Column feed and column launch
---------------------------------

The front end at the west end of the strip forms everything that is common
to the four columns once and sends it east on one feed. Each column forms
its own launch register set from the feed, under its row 0 tile, so that
every launch register stands beneath the tile pins that it drives and only
the feed runs along the strip. The feed carries each value in the cycle
before the edge at which the columns take it, as listed in the next table
for a transfer accepted at edge 0.

==================  ===========  ===================================================  ===========
Feed                Width        Value                                                Taken at
==================  ===========  ===================================================  ===========
feed_increment      12 x 37      increments of samples 0 to 3 of the three edges      edge 2
                                 increments of samples 4 to 7                         edge 3
feed_edge           96           A of the three edges                                 edge 2
                                 B of the three edges                                 edge 3
feed_base           126          the column-0 base of block b                         edge b+2
feed_stage          1            the precompute stage holds a transfer's first block  every edge
                                 (and first pass)
feed_valid          1            the precompute stage's valid                         every edge
feed_pass           1            the precompute stage holds the second pass           every edge
                                 (L < 8 only)
==================  ===========  ===================================================  ===========

Every field leaves a register at the west end. ``feed_increment`` is the
increment register, which holds samples 0 to 3 from block 0's precompute
edge and samples 4 to 7 from its S1 edge. ``feed_edge`` is the edge
register, which holds A from block 0's precompute edge and B from its S1
edge until the next transfer's first block. ``feed_base`` is the precompute
stage's base register, and ``feed_stage`` its first-block step, a flop of
its own.

Each column takes ``feed_base`` into a base stage register at every block,
and registers ``feed_valid`` and ``feed_stage`` beside it (and
``feed_pass`` at L < 8). These flags equal S1's valid, first-block and pass
bits and enable the column's launch registers from under the column. Each
column also holds the first half of the increments and A in stage
registers that load at block 0's S1 edge, when ``feed_stage`` is high and
``stall`` is low. They must not load at every block, because the column
bases of blocks 1 to 3 still need A. The column's launch register then
loads its base at every block and, with a transfer's first block, A from the
stage register, B from the feed and the increments from the stage register
and the feed together. A back-to-back transfer loads the stage registers at
the edge that launches block 3 of the transfer before it, so the launch
registers keep that transfer's values until its last block has left them.

The column base of column c is the column-0 base plus 32·c·A, which each
column adds in the launch cycle from its base stage register and its stage
copy of A (a shift for columns 1 and 2, and one carry-save level before the
add for column 3, whose 96·A is 32·A + 64·A). Both operands are registers
under the column, so the add and the feed's wire fall in different cycles
(review R21). The sum is exact in the 42-bit width, because every column
base is a value of section 1.3 and fits it.

In two-pass mode (L < 8) each column keeps the increments of all eight
samples (888 bits, loaded with the transfer's first block) and loads its
launch increments at every pass, lane s taking sample L·p + s of pass p, or
zero beyond sample 7. The stage registers and ``feed_edge``'s A follow the
first pass of block 0 only.

The feed is 444 + 96 + 126 + 3 = 669 bits wide, where the shared launch set
and the four base sets of the earlier plan sent 1,080 + 4 x 127 bits along
the strip. The cost is four copies of the launch registers, the stage
registers and the base stage registers, 4 x 1,875 flops at L = 8 (1,207
launch, 540 stage, 126 base stage and the valid and first-block flags), in
place of 2,604 register bits at the west end (the first-half register, the
shared set, four base sets, three of the four S1 base sets, the S1 copy of
A and the precompute stage's 3·A), which synthesis of the earlier RTL
(commit ``7cbef7e``) kept as 2,496 flops. The four columns' registers hold
equal values, so their register processes carry a keep attribute, without
which flat synthesis would merge them back into one set. The top grows by
about 4,500 scan flops, about 1,650 um² (review R15).

Taking the adds out of the feed's cycle changed the front end's registers
as listed in the next table, at L = 8.

======================================================  ==========  ======  ======
Register                                                Place       Before  After
======================================================  ==========  ======  ======
Increment register (partial products before)            west end    888     444
Edge register (copies of A and B before)                west end    192     96
Block offsets and keep bits                             west end    102     0
S1 column-0 base and first-block flag                   west end    127     0
Column-0 base register of the precompute stage          west end    0       126
Base stage register, valid and first-block flags        columns     0       4 x 128
Total                                                               1,309   1,178
======================================================  ==========  ======  ======

The final adders and the column adders are the same logic in another
cycle. The precompute stage has one 42-bit adder for each edge where the
tile origin, the block offset and S1 had three (42, 33 and 42 bits). The
increment register, the edge register and the base stage registers hold
the complements of their values. The flow maps every flop to the kit's
DFFHQN, whose only output is QN, so a register that drives another
register directly needs an inverter on each bit, and the complement puts
that inversion into the logic ahead of it instead. The same RTL with
registers of true polarity synthesized to 48,058 cells (10,984 inverters),
over the size limit of 48,000, and with the complements to 46,935 cells
(10,448 inverters). Each column's base add is mapped at a synthesis target
of its own (450 ps against the global 550 ps), because at the global target
it was left 16 levels deep and missed setup by 102.9 ps with no wire in
its path (placement of commit ``43a2808``). The top then synthesizes to
47,334 cells and 7,164.2 um² (commit ``a63acef``), against 47,237 cells
and 7,167.6 um² before the retiming (commit ``4e48334``). The column
launch registers of the base, A, B and the increments also hold
complements, so their QN drives the tile pins, while the stage registers
of A and the increments hold true values and join them QN to D. In the
mask alignment each delay stage holds the complement of the stage before
it. An inverter remains only where a launch register copies a complement
register: column 0's base, the five or six low bits of each edge of the
other column bases, which equal column 0's, and B and samples 4 to 7,
whose inverters serve all four columns. With these registers the top
synthesized to 40,144 cells and 6,949.2 um² (2,604 inverters) at commit
``8e19d22``, against 47,899 cells and 7,300.1 um² (10,209 inverters) at
commit ``c0b5bc2``.

2.3 Tile
--------

A tile has exactly one register per direction. Its input register holds the
northbound bus (valid, three column bases, A, B and the 3L increments). The
valid flop loads in every cycle with ``stall`` low, and the data flops load
only when ``stall`` is low and ``northbound_in_valid`` is 1, through clock
gates. The northbound outputs are the input register, except the base, which
leaves with the row step 32·B added. The tile's own mask is formed from the
input register. The southbound register (4 slots of 4L bits) loads when
``stall`` is low, with the own mask in slot 0 and incoming slot j in slot j+1.
No tile therefore needs to know its row. The tile does not gate its mask with
valid, because the top tracks validity through the tag pipeline. The tile's
ports and pin edges are listed in section 8.2.

2.4 Latency
-----------

A block is accepted when it is stepped into S1. Its latency is the number
of cycles without stall from that edge (b+2) to the write of its last quad
into the compaction buffer or into the skid register (b+13), which is 11
cycles. Stall cycles are not counted, and neither are the cycles that a
refused block waits in the skid, because such a block waits for the
output's rate, which no pipeline depth changes. In two-pass mode the
latency counts from the block's first pass and is 12 cycles (section 4).
Both are within the 17 cycles that the requirements allow from a block's
acceptance, which is its step into S1. Counted from the transfer handshake
instead, block 3 is written at edge 16 in one pass and at edge 20 in two
passes, and every stall cycle adds one to that reading. The workload run measures
the latency from outside, from the handshake edge plus b + 1 (2b + 1 in two
passes) to the first observation of the block's quads less two cycles, so
it reads one cycle more than this definition (12 at eight lanes, 13 in two
passes).

3 Collector
===========

3.1 Compaction buffer
---------------------

The compaction buffer holds 24 quad slots in a ring of twelve groups of two.
The surviving quads of each block row are paired in column order: the
row's first and second survivors form its first pair, and its third and
fourth survivors its second. A group holds one pair: two 32-bit masks with
their survive flags (the second flag is clear when the row's last pair has
one quad) and one tag. The masks arrive cleared above the sample count,
because the lane enables are applied at the alignment output, ahead of the
skid. A block's quad x and y are multiples of four, so the tag holds the
triangle ID, the upper 11 bits of the block's quad x and y, the row, and
the column of each slot (34 bits). The packer forms the low bits of quad x
from the slot's column and those of quad y from the row. An admitted block
takes one group for each of its pairs, in row order from the tail of the
ring, so a row with c survivors takes c/2 groups rounded up and a row
without a survivor takes none. A group is free again once its last
survivor has left.

In every packing cycle the packer takes the first (up to) four surviving
slots, moves them into the output register in order and clears their
flags. A group whose flags are all clear is free after that cycle,
and the head moves past it. Survivors leave in ring order, so the groups in
use run without a gap from the head group to the tail, and every one of
them holds a survivor. The first four survivors therefore lie in the four
groups from the head group (the eight oldest slots), which form the
packer's window, and the window offers four survivors whenever the buffer
holds four. A beat empties at most four groups. The flag update is a
one-cycle loop. The head group is a one-hot register, and the
output selects take its rotation of the window's ranks directly, without
position arithmetic.

The output register loads new quads only when it is empty or is being emptied
in this cycle (``quad_ready`` high). While ``quad_ready`` is low and
``quad_valid`` is not 0, ``quad_valid`` and the valid lanes of ``quad_data``
hold their values.

3.2 Admission, skid and stall
-----------------------------

An offered block is admitted in the buffer's own cycle when its pairs fit
in the groups that are free after this cycle's packing. A block of n pairs
needs the n groups from the tail. The free
groups run without a gap from the tail, so the block fits exactly when the
group n - 1 places after the tail is free. Admission therefore follows
``quad_ready`` in the same cycle. A registered stall alone would see the
buffer one cycle late and would either halve the block rate of sparse
blocks or lose quads of two full blocks.

A group in use is emptied by the packing when at most four survivors of the
window lie up to its end, which the packer's running counts give. The
resulting conditions are listed in the next table.

=============================================  ============================================================
Buffer cycle                                   Block of n pairs is admitted
=============================================  ============================================================
Packing (output register empty or              when the group n - 1 places after the tail is free or is
``quad_ready`` high)                           emptied in this cycle
Holding (``quad_ready`` low, beat on output)   when the group n - 1 places after the tail is free
=============================================  ============================================================

The rule is the same for every block the buffer is offered: a block from
the alignment output, the skid's block and the merged block of two-pass
mode (section 4). The pairs of an offered block follow from its survive
flags, which the skid keeps with a refused block. The block's pair count
n is formed one cycle ahead from the inputs of the survive register and
held beside it as a thermometer code (and in the skid with a refused
block), so that the admission and the group gate enables, which need
only n and the tail, start from registers. The pair positions within the
block, which take the row compaction and the sums of the rows' pairs,
drive only the group's data selects.

A one-block skid register (16 masks, the block tag and a full flag) sits
between the alignment output and the buffer. The skid is offered to the
buffer first when it holds a block. When the skid is empty and ``stall`` is
low, the alignment output block is offered, and a refused block goes into
the skid. The stall register is set for the next cycle when the skid will
hold a block then and a block will wait behind it at the alignment output.
That is the case when ``stall`` is already set, since the alignment output
then keeps its block, or when the block that reaches the alignment output
next will be offered: the tag pipeline's last stage but one holds a valid
block of one pass or the second pass of a block, and that block holds a
surviving quad. The last term is formed from the masks at the inputs of
the alignment output registers, ORed over each sample lane before the
lane enables are applied (and ORed with the first pass's survive flags for
a second pass), so that the lane enables' fan-out to every mask bit stays
off the path to the stall and ``setup_ready`` registers.
When the skid holds a block and ``stall`` is low, the alignment output
therefore holds no offered block (a first pass, an empty block or no
block), so the skid is offered alone and the array moves on, and an empty
block passes without being offered.

A stall freezes every pipeline register of the top (transfer register,
stepper, S1, launch, capture, alignment delays and tag pipeline) and of all
16 tiles in the same cycle, through clock gates. It does not freeze the skid, the
buffer, the packer or the output register. The array is never stalled by a
wave, because a wave moving north would drop or repeat southbound slots.

The offer starts from registers. The skid's clock
gate enable does not wait for the stall decision. The skid loads the
alignment output's block in every cycle in which ``stall`` is low and the
alignment output holds a block that the buffer is offered (a block of one
pass, or a second pass) with a surviving quad, whether the buffer takes it
or not, and holds otherwise. While the skid holds a block and ``stall`` is
low, the alignment output holds no offered block, so a held block is never
overwritten. A refused block is therefore in the skid in the next cycle, when
the full flag selects it, and a block that the buffer took is overwritten
unseen, since the buffer's write takes the alignment output while the skid
is empty. The enable is the offer and the OR of the block's
survive flags, all from registers, with no path from ``quad_ready``. With
the refusal in it, the enable took ``quad_ready`` through the buffer's
free-slot count and missed setup by 60.2 ps at SS on the global route of
run P27 (the gate copies' clock 395.6 ps against the port's reference of
535.3 ps). The cost is the skid's clock and data power in every cycle that
offers a block with survivors, where it loaded only on a refusal before:
about 0.7 mW at TT in such a cycle (1.2 mW at most) by an estimate from
the kit's TT Liberty for about 570 registers, against 145.6 mW for the
whole top in RL03. The buffer's group gates and the packer's lane gates
still take admission, and so ``quad_ready``, in the same cycle, but through
a final select only: each of their enables is formed for both values of
``quad_ready`` from registers, and ``quad_ready`` picks one at the gate
(review R22). The block's 16 survive flags (a quad survives when its mask under
the lane enables is non-zero) are formed one cycle ahead of the alignment
output, from the inputs of the alignment output registers and of the tag
pipeline's last stage, and held in a 16-bit register beside the masks that
a stall freezes with them. The skid keeps the flags of a refused block with
its masks. In two-pass mode that register holds the first pass's flags while
the first pass is at the alignment output, and the second pass's flags (lane
s is sample L + s under lane enable L + s) are ORed with them as they load,
so no OR stands behind the register. In run RL03 the lane enables' fan-out to
512 mask bits and the 32-bit OR of each quad lay in front of the skid's clock
gate enable, which missed setup by 104.4 ps at SS.

``setup_ready`` is registered from the same one-cycle-ahead decision
(``stall_next``) as the stall, so it is high only in a cycle in which the
transfer register will load. A transfer offered during a stall waits and is
never overwritten.

3.3 Empty blocks
----------------

A block with no surviving quad after the lane mask is dropped at the buffer
input. It needs no free slots and never enters the skid. Without the drop, a
stream of transfers with block 0 fully covered and blocks 1 to 3 empty would
wait for free groups behind the full block, and each empty block would
occupy a place in the buffer until the full block ahead had left. With the drop, the full
block drains at four quads per cycle while the empty blocks pass, and the
stream runs at four cycles per transfer.

3.4 Throughput
--------------

One block is stepped per cycle and every tile row takes one block per cycle.
With ``quad_ready`` high every cycle is a packing cycle, and the packer
moves four quads in every cycle in which the buffer holds four or more. A
block is refused only when the groups still in use after the beat and the
block's own pairs number more than twelve. A group in use holds one or two
survivors and a block has no more pairs than surviving quads, so the quads
left after the beat and the block's own quads then number more than twelve.
A block has at most eight pairs, so at least five groups, and at least five
quads, are then left after a beat of four.

A stream that repeats a transfer of at most 16 surviving quads, which the
output carries at four cycles a transfer, is never refused and runs at one
block per cycle. The quads left after a beat, when there are any, are those
of the last one, two or three blocks less four for each beat since each
arrived, because a run of four blocks holds at most 16 quads and has had
four beats. With the offered block they number at most 16 less four for
each earlier block in the run, which is at most 12. The light stream,
streams A and B and stream C of section 3.5 are of this kind.

In a stream heavier than the output, a refused block waits in the skid and
is offered again in every cycle. The beat after the refusal carries four
quads, since at least five were left. A beat empties at most four groups,
so when the block is admitted at least nine quads are in the buffer, and
the array, which stalls only while a block waits behind the skid, offers
the next block in the following cycle. Whether the output then stays at
four quads in every cycle depends on the blocks that follow, and no bound
is given for every stream. Streams E, G1 and G2, the H pair, stream F and
the P2 pair at eight lanes and the fully covered blocks of the quad rate
keep it at four. A cycle model of the buffer, the skid and the stall,
built from this specification for the review of R37 to R39, found no
refusal in 8,122 repeated light transfers and no short beat in 7,218
repeated heavy ones, at one and at two passes, both with the stall rule
of section 3.2 and with an earlier rule that also stalled for an empty
block.

Streams that alternate two transfers can still run below the output's
rate, because a row with one or three survivors leaves half a group
unused, so twelve groups can hold as few as 16 quads. In the same model
26 of 1,500 heavy alternating pairs of random triangles at eight lanes
had short beats (1 with a buffer kept at slot granularity and the same
stall rule), and 1 of 1,500 light pairs ran slower than four cycles a
transfer (0 at slot granularity, review R38). Pairs formed across rows
would bring both close to the slot-granular figures, but need a 16:1
select for each pair slot, an estimated 7,000 cells more, against the
sign-off size limit of 48,000.

In two-pass mode (section 4) a merged block is offered every second cycle,
and the output carries eight quads between two of them. A merged block that
is refused is offered again from the skid in the next cycle without a stall
when the alignment output then holds the next block's first pass, which is
not offered. The stall is raised only if the skid is refused again while a
merged block waits behind it. Stream F at four lanes (27 quads a
transfer) and the P2 pair run at eight cycles a transfer.

3.5 Measured streams
--------------------

The testbench's workload run repeats each transfer of the next table, or
alternates the two transfers of a pair, with ``setup_valid`` and
``quad_ready`` high, at tile (0, 0), and measures the period between
transfers or the quads delivered per cycle. Survivors are given by quad
number q = 4y + x within each block. A stream whose transfers hold at most
16 quads for each pass, or a pair at most 32, is required to run at four
cycles a transfer for each pass, and a heavier one to keep the output at
four quads a cycle.

==========  =================  ===============================================================
Stream      Registers          Survivors (blocks 0 to 3)
==========  =================  ===============================================================
Light       reset values       0 to 4; 0; none; none
A           reset values       1, 2, 3, 6, 7, 11; 4, 8; none; none
B           reset values       6 to 14; 4; 0; none
C           reset values       1, 2, 3, 6, 7, 11, 15; 0, 4, 5, 8, 9, 12; none; none
E           reset values       15; 0, 1, 2, 4, 5, 6, 8, 9, 12, 13; 3, 7, 10, 11, 14; 0
F           count 8, pos. 0    all but 12; 0, 1, 4, 5, 8, 12; 1, 2, 3, 5, 6, 10; none
G1          count 8, pos. 0    all; 0 to 14; 0, 1; none
G2          count 8, pos. 0    all; 0 to 14; 3; 0
W12 pair    reset values       none; none; none; all but 0, 4, 8, 12, then
                               all but 3, 7, 11, 15; none; none; none
W16 pair    reset values       none; none; none; all, then all; none; none; none
P2 pair     count 8, pos. 0    none; none; all; all, then all; none; none; none
H pair      reset values       all; 0, 1, 2, 4, 5, 8, 9, 12; 0 to 6, 8, 9, 12; none, then
                               8, 13, 14; none; 3; 6
==========  =================  ===============================================================

Count 8, pos. 0 stands for a sample count of 8 with both position
registers 0, so that every sample lies at the pixel centre. It takes two
passes at four lanes. The edges of each stream are given in the
testbench. The run also measures the block rate of sparse blocks, the quad
rate of fully covered blocks and the mixed stream of section 3.3.

4 Two-pass mode
===============

Two passes are used when the sample count exceeds L, which is possible only
when L < 8 and the count is 8. Each block is stepped twice in consecutive
cycles. Pass 0 carries samples 0 to L-1, and pass 1 carries samples L to 2L-1,
of which those at 8 or above (lanes 8-L and above) are ignored. The transfer
is held for eight block cycles and ``setup_ready`` can be high in cycle 7. The
collector holds the pass-0 half masks until the block's pass 1 arrives and
merges them before the buffer (pass 0 lane s to sample s, pass 1 lane s to
sample L+s). Only the merged block is offered to the buffer, and it takes
groups by its merged survive flags. The block rate is
then one block per two cycles. Block b's pass 0 is stepped at edge 2b+2 and
the merged block is written at edge 2b+14, so the latency is 12 cycles. At
L = 8 the pass logic is removed by the parameter.

5 Clocks
========

The design has two clocks, listed in the next table with their limits from
the Mauke-FR requirements, item 2 and item 3.

==========  ==============================  ==========  ================  ==========
Clock       Source                          Period      Insertion limit   Skew limit
==========  ==============================  ==========  ================  ==========
core_clk    port ``clk``                    888.8 ps    595 ps            100 ps
axi_clk     ``div_q``, through the mux      1,777.6 ps  714 ps            100 ps
==========  ==============================  ==========  ================  ==========

In the ``shift`` mode ``core_clk`` runs at 10 ns and clocks every register.

``axi_clk`` is ``core_clk`` divided by 2 by one register at the top
(``div_q <= core_rst_n_q ? ~div_q : 0``), passed through ``mauke_clock_mux``
(``axi_clk = test_mode ? clk : div_q``). Its rising edges coincide with
core edges, and paths between the two clocks are timed as synchronous paths.
The divider is held at 0 during a core reset, so ``axi_clk`` stops low and
restarts in a known phase.

``axi_phase`` is high in the core cycle that ends on a rising edge of
``axi_clk``, so it equals ``~div_q & core_rst_n_q``. It is driven from a
register of its own beside the pin, which loads
``rst_n & (div_q | ~core_rst_n_q)``, the same value one cycle ahead. The
divider and ``axi_phase`` follow the same registered reset. When ``axi_phase`` is high in a cycle, ``core_rst_n_q`` is
high in it and ``div_q`` rises at its end, so every announced edge occurs,
even when ``rst_n`` falls in that cycle. ``axi_phase`` is low in every cycle
in which ``core_rst_n_q`` is low.

6 Resets
========

6.1 Behaviour
-------------

Both resets are synchronous and active low, and no register has an
asynchronous reset. The effect of each reset and of both together is listed in
the next table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - ``core_rst_n_q`` follows ``rst_n`` one cycle later and goes to every
       tile, which registers it again. It clears every valid and control
       register of the top and the tiles, forces every clock-gate enable
       open and holds the divider at 0, so ``axi_clk`` stops. Transfers in
       flight and quads not yet delivered are discarded. The AXI registers and
       any AXI handshake in progress keep their state and continue when
       ``axi_clk`` restarts.
   * - ``s_axi_aresetn`` alone
     - At every ``axi_clk`` rising edge that samples it low, the AXI handshake
       state is cleared and the registers return to their reset values. A
       write in progress is discarded, or overwritten by the reset values if
       it was already performed, and no response is returned. A read in
       progress returns no data. The core keeps running, and every
       transfer keeps the positions and count it sampled when it was
       accepted.
   * - Both
     - The core reset as above. Because ``axi_clk`` stops during the core
       reset, the AXI reset acts only at the ``axi_clk`` edges after
       ``rst_n`` rises, which is why its length is counted there.

``setup_ready`` is the AND of its register and the ``rst_n`` pin, so no
transfer is accepted in a cycle in which ``rst_n`` is low, including the first
one, before the registered reset has acted. ``quad_valid`` equals the packer's
lane-valid register ANDed with ``core_rst_n_q``. It is driven from a copy of
that register which also loads 0 when the ``rst_n`` pin is low, so it can be
high in that first cycle only, and a beat taken then is complete. After the core reset ends, ``setup_ready_q``
stays low until the core cycle after the second ``axi_clk`` rising edge. The
first transfer after a joint reset therefore samples AXI registers that have
been reset.

6.2 Minimum lengths
-------------------

Cycle 0 is the first core cycle with ``rst_n`` low, and edge n ends cycle
n-1. The registers that the core reset clears are listed in the next table
with the edge at which each is first cleared.

===========  ========================================================================
Edge         Cleared or set
===========  ========================================================================
(cycle 0)    ``setup_ready`` low by the pin AND
1            ``core_rst_n_q`` low, so ``quad_valid`` and ``axi_phase`` are low from cycle 1
2            every top valid and control register (transfer, stepper, launch valid, tag pipeline, skid, survive flags, output valids, ``stall``, ``setup_ready_q``, reset hold), ``div_q``, and ``tile_rst_n_q`` in all 16 tiles
3            every tile valid flop
===========  ========================================================================

The top's gated registers are clocked at edge 2 because their clock-gate
enables are forced open during cycle 1, and the tiles' at edge 3 for the same
reason. The last flop is therefore cleared at edge 3 even with ``rst_n`` low
for one cycle, because the tile's own reset register stretches the reset by
one cycle. The setup port sets the bound instead. ``setup_ready_q`` is first
low in cycle 2, so ``rst_n`` must still be low in cycle 1 to keep
``setup_ready`` low until then. The core reset therefore needs at least 2
cycles. The specification's minimum is 4 core cycles, which leaves a margin of
2 cycles.

The AXI register file clears its handshake state (address and data holding
registers, write in progress, ``bvalid``, read in progress, ``rvalid``) and
loads the register reset values at one ``axi_clk`` rising edge that samples
``s_axi_aresetn`` low. When ``rst_n`` rises at the start of cycle N,
``core_rst_n_q`` is high from cycle N+1, ``axi_phase`` is high in it, and the
first ``axi_clk`` rising edges after the core reset are edges N+2 and N+4.
``setup_ready`` can first be high in cycle N+4, and the first transfer is
accepted at edge N+5 at the earliest, sampling the AXI registers of cycle N+4.
The specification's minimum is 2 ``axi_clk`` rising edges with
``s_axi_aresetn`` low, counted only while ``rst_n`` is high. In a joint reset,
``s_axi_aresetn`` is then still low at edges N+2 and N+4, so that first
transfer samples the reset values. The register file uses ``s_axi_aresetn``
directly in its synchronous reset terms, so one edge clears the AXI state
alone. The second edge covers the whole setup hold.

7 Scan and test
===============

The design uses full scan. Every flop is replaced by an SDFH scan flop in the
flow, and clock gates are ICG cells whose test enable is ``test_mode``, so
every flop is clocked in every test cycle. ``test_mode`` also selects
``clk`` for the AXI registers, so ``shift`` has one clock. Shift runs at
100 MHz. Capture cycles run with ``test_mode`` high and ``scan_en`` low.

Eight top chains each run through one column's four tiles, as shown in the
next table. The tile's scan ports are on its west edge and are stitched in the
column's west channel, because row 3's north edge is the die edge and no top
signal runs over a tile.

===========  ====================================================================
Chain i      Path
===========  ====================================================================
0 to 7       ``scan_in[i]``, top flops, tile (0, i/2) chain i%2, tiles (1..3, i/2) chain i%2, ``scan_out[i]``
===========  ====================================================================

A tile holds 1,336 flops at L = 8 (1,207 input, 128 southbound and the reset
register), and the flow stitches them by location into two chains of about
668 flops. Each top chain then carries about 2,672 tile flops after its share
of the top's own flops. In RTL the scan ports
are unread or tied to 0, and the top connects the tile scan ports in this
order.

8 Floorplan
===========

8.1 Tile outline
----------------

The tile outline is set from the first synthesis at 52% starting utilization
and a 3:2 aspect ratio:

   A_tile = A_cell / 0.52,  W = sqrt(1.5·A_tile),  H = W / 1.5,

rounded up to the placement grid (row height 0.270 um, site width 0.054 um)
and the pin layer pitches. A_cell is the tile's standard-cell area after the
first synthesis. It is a value that the tile flow reports and uses, and this
document does not record it. At the estimated 24,000 cells, or about
2,890 um² of cells, the outline is about 91 x 61 um.

8.2 Tile pins
-------------

The tile's ports and their edges are given in the next table, with widths for
general L and at L = 8.

===========================  ===  ===========  ======  =======
Port                         Dir  Width        L = 8   Edge
===========================  ===  ===========  ======  =======
northbound_in_valid          in   1            1       south
northbound_in_base           in   126          126     south
northbound_in_edge_a         in   96           96      south
northbound_in_edge_b         in   96           96      south
northbound_in_increment      in   111·L        888     south
southbound_out_mask          out  16·L         128     south
northbound_out_*             out  319 + 111·L  1,207   north
southbound_in_mask           in   12·L         96      north
clk, rst_n, stall            in   1 each       3       west
test_mode, scan_en           in   1 each       2       west
scan_in, scan_out            in,  2 each       4       west
                             out
===========================  ===  ===========  ======  =======

The north edge carries 1,303 pins and the south edge 1,335. Pins are placed
by script, bit-sliced and mirrored, so that ``northbound_out`` bit i on the
north edge has the same x as ``northbound_in`` bit i on the south edge.
Southbound slots are interleaved (slot s of mask bit j at position 4j + s on
both edges), so the slot shift is a one-pitch jog inside the tile and each
incoming slot faces the same slot of the tile above. North and south pins use
M3 and M5 at one pin in every two tracks, and the west pins use M4.

The capacity of an edge of width W follows from the vertical pitches (M3
36 nm, M5 48 nm) at two tracks per pin:

   W / 0.072 + W / 0.096 = 24.3 pins per um.

A 91 um edge holds about 2,210 pins. About 7% of the M5 positions lie under
the M5 straps, which leaves about 2,140, so the south edge uses about 62% of
its positions. The pins alone would fit on a 55 um edge.

8.3 Die
-------

The four columns each have a channel of at most 10 um on their west side,
rows are at least 4 um apart and a margin of at least 4 um above row 3
carries the ties of row 3's southbound inputs. Each is rounded to the
2.16 um placement grid of the tiles. Every tile is placed in R0, row 0 at the south and column 0
at the west, so each tile-to-tile pin faces its partner across a channel and
the top routes straight wires between them. The die dimensions follow from
the tile size (W, H) and the strip height h in the next table, which gives
the values for the 89.424 x 59.40 um tile and the outline's 32.40 um strip;
the strip is built taller (section 8.4).

==============  ==============================  ===========
Dimension       Formula                         Built
==============  ==============================  ===========
Column pitch    W + 9.936                       99.36 um
Row pitch       H + 5.40                        64.80 um
Die width       4·(W + 9.936)                   397.44 um
Array height    4·H + 3·5.40 + 4.05             257.85 um
Die height      h + 4·H + 3·5.40 + 4.05         290.25 um
==============  ==============================  ===========

The die's outline target follows from the specification's 52% starting
utilization. The tiles meet it (52.35% at start). The top's cells at the
start of placement cover 6,325.1 um² (check-die on run RL03), which fill a
strip of 6,325.1 / (0.52 · 397.44) = 30.6 um at 52%, or 32.40 um on the
2.16 um grid. The outline target is therefore 397.44 x 290.25 um, and the
die area is held to at most 115,400 um² in the sign-off goals. The built die
of run RL03 (75.60 um strip) is 132,526 um².

8.4 Strip height
----------------

The top's logic is a strip under the array, and its height is set by its
cells and its wiring together. The front end (transfer register,
precompute, S1, the increment stage and the block tag) stands at the west
end, the column launch and the whole mask alignment chain of each column
under that column, and the skid, compaction buffer and output register at
the centre. The worst vertical cut lies just east of the front end. It
carries the column feed to columns 1 to 3, the aligned masks of column 0 to
the collector and the block tag:

   669 + 128 + 42 = 839 horizontal tracks,

before the survive flags, stall, reset and clock wiring that also run along
the strip.

The horizontal track densities follow from the kit's track plan. M2 has six
signal tracks per 0.270 um row (22.2 per um) but serves the cells' pins, M4
has a 48 nm pitch (20.8 per um) and M6 a 64 nm pitch (15.6 per um). M4 and M6
give 36.5 tracks per um, and at the 70% that a long bus can use beside the
power vias and the cells' own wiring, the cut needs

   839 / (0.70 · 36.5) = 32.8 um.

The cut alone would therefore nearly fit the outline's 32.40 um strip. The
cells do not: the column launch's four copies of the launch and stage
registers take the top to 7,146.6 um² at synthesis, which fills 52% of a
38.88 um strip at the start and 73.6% of the 32.40 um strip after placement
repair. In the earlier plan the shared launch set and the four base sets
crossed the same cut (1,080 + 3 x 127 + 128 = 1,589 tracks, 62 um), and the
strip was built at 75.60 um (run G18, release runs RL03 and RL04).

The strip height is judged at placement and global route, with the
congestion map committed with the run records
(``doc/images/mauke_fr_route_congestion.png``), and is the smallest height
on the 2.16 um grid at which the top's global route ends without overflow.
The trial routes of runs O01 to O08 gave the overflows in the next table.

==========  ========================================  ================
Strip       Design                                    Trial overflow
==========  ========================================  ================
32.40 um    shared launch set (O01)                   470,171
32.40 um    column launch (O02)                       224,730
43.20 um    column launch (O04), alignment moved      30,705, 2,401
            under the columns (O08)
47.52 um    column launch (O05), alignment moved      4,322, 408
            under the columns (O07)
51.84 um    column launch (O06), alignment moved      1,012, 8
            under the columns (O09)
==========  ========================================  ================

What remains at 47.52 um lies under the collector, where each column's
aligned masks turn from quad order into the bit slices of the skid and the
buffer. The tree and global route stages at 47.52 um (run G19) overflowed
81,522 times in their first route, nearly all at the front end and column
0, where the tree's delay buffers and gate copies crowd the first 100 um of
the strip. The strip is therefore set at 51.84 um, whose trial route left 8
overflows (O09), and its global route stage decides it. The stages at
51.84 um (run G20) overflowed 63,828 times in the same place, so the tree
stage's hold repair, about 10,000 buffers mostly on scan links at the
front end, must be fixed before the height can be judged. With the tree
fixed at those causes (section 10) and a placement density of 0.72, the
stage's first route at 51.84 um overflowed 1,569 times and its last 4,289
times after the stage's repair, in the first 80 um, where column 0's band
and the feed into it and past it stand above the front end (run P14). The
die is then 397.44 x 309.69 um (123,083 um²), above the outline's
115,400 um².

With the retimed feed (section 12.4) the stage's first route at 51.84 um
overflowed 5,251 times with the front end's registers in the first 100 um
and 7,410 times with them spread over 170 um (runs P21 and P22): nearly
all horizontal, on M2, M4 and M6, beside column 0's band (x 30 to 87 um),
where the feed to columns 1 to 3 crosses that band and the bands of all
four columns stood at 80 to 88% of cell area. The front end at the die's
centre (P25) left the increment stage's logic 194 ps short at placement.
At 56.16 um with bands of 18 um the first route overflowed 187 times and
the stage's last route 288 times, all horizontal at x 80 to 100 and 220
to 240 um (P26); at 60.48 um with bands of 20 um the first route
overflowed 23 times (P27). With the stage's last route given 30 rip-up
rounds, P27's stage ended without overflow (P26's with 26), so the strip
is set at 60.48 um. The die is then 397.44 x 318.33 um (126,517 um²),
9.6% above the outline's 115,400 um²; the die area goal and the starting
utilization stay open.

The west edge of the strip holds the setup, AXI4-Lite, reset and test ports,
445 pins. At one pin in every two tracks on M4 and M6 a 32.40 um edge has
32.40 / 0.096 + 32.40 / 0.128 = 590 positions, so the pins would use 75% of
them at the outline's strip, and fewer at any taller strip.

8.5 Top placement and routing
-----------------------------

Each column's launch registers, stage registers and mask alignment are under
its column, and the skid, compaction buffer and output register are at the
centre. The front end's registers stand in the first 170 um of the strip
and the collector's in a region 185 um wide whose centre is 70 um east of
the die's (runs P22 to P27). Before global placement the flow puts ABC's
buffer chains in parallel on each chain's first net: ABC strings a high
fanout net's loads along buffers in series, and a Booth digit register
reached its last adders through four or five of them, 230 to 300 ps (P19,
P22); placed WNS went from -43.7 to -32.1 ps with that alone (P24). A column's launch
registers stand in the x order of the row 0 pins that they drive, and every collector register that holds bit b of a quad mask stands
in the column of bit b, so that buses run straight to the tiles and the
crossbar's data stays in its column. Setup, AXI4-Lite,
reset and test ports sit on the west edge of the strip, with ``setup_ready``
beside ``rst_n``, and the ``quad_`` ports and ``clk`` on the south edge at the
centre. Tiles route on M2 to M6 and the top on M2 to M7. No top signal runs
over a tile. Clock, reset, stall and the scan chains run in the west channels
with their buffers placed there.

9 Power grid
============

The power grid of each level is listed in the next table.

=======  ===============================  =======================================
Level    Layers                           Use
=======  ===============================  =======================================
Tile     M1 and M2                        follow-pin rails on every row
Tile     M5 and M6                        straps (the M6 straps are the supply pins)
Top      M1 and M2                        follow-pin rails in the strip
Top      M7                               straps over the tiles joining their M6 pins
Top      M8 and M9                        meshes
Top      M9                               supply pins, where the package bumps land
=======  ===============================  =======================================

In the strip the rails reach the M7 straps through via stacks at every
crossing. Each stack is two cuts wide (from run P30 on): stacks as wide as
the 0.544 um strap put a 0.496 um pad on M3 at every rail crossing, and
most of the router's shorts on the revised top were M3 signals against
them (run R04: 306 of 478); two cuts leave a 0.106 um pad. Fewer cuts
raise each stack's resistance; sign-off's static drop check measures the
result against the top's 2.0% share.

A cell in a tile sees the top's drop at the tile's M6 pins plus the tile's
own drop, because the two levels are in series. The specification's 3% static
drop per rail is therefore split as 1.0% in the tile and 2.0% at the top, and
each level is signed off against its own share.

10 Clock tree
=============

Each column has an H-tree in its west channel with equal wire to each tile's
``clk`` pin. The 595 ps insertion limit is split as 250 ps inside the tile and
345 ps at the top. The top's own registers are balanced to the tiles' mean
insertion. Each column's launch, stage and alignment registers hang on that
column's own trunk, so their short paths to and from row 0 share most of the clock path
with the tile. A register on the top's common trunk would have a non-common
path of about 565 ps at SS and 325 ps at FF to row 0, whose 5% OCV (about
32 ps) exceeds the hold margin of those paths. Skew is held to 100 ps per clock
over all registers of the die. ``stall`` is distributed by the same kind of
tree, so that it reaches all 16 tiles in one cycle.

The divider is clocked from an early tap of the top trunk and is left out of
balancing, so that the tap delay, the divider's clock-to-output, the clock
multiplexer and the ``axi_clk`` tree fit within 714 ps. The budget at SS is
given in the next table.

==============================  ============
Segment                         Delay
==============================  ============
Early tap of the core trunk     545 ps at most
Divider clock-to-output         66 to 89 ps
Clock multiplexer               about 45 ps
``axi_clk`` tree                35 ps or more
Total                           714 ps at most
==============================  ============

The tap is chosen so that the AXI registers land near the core registers'
mean arrival, which keeps the timed paths between the two clocks short of
skew. A divider balanced with the core registers would reach 741 ps or more.

The tree is built by the top's own script (``flow/mauke_fr/clock_tree.tcl``,
runs C02 to C07). An entry buffer at the ``clk`` pin feeds the early tap (the
divider and the test multiplexer's clock input) and an H across the strip top
to one root per column in its west channel. The H's first buffer also
feeds the strip tap (from run P32 on; before it the entry did), so that
the strip shares the H's first stretch with every column and both ends of
the feed's links into column 0 have the H's wire in their clock paths
(on the west arm, tried in run P31, the latest strip group reached
598.0 ps on the global route at SS with the late derate, where from the
first buffer the latest register of the die reached 568.2 ps, run P32).
Each column
root drives the column's H-tree (a trunk buffer between the two branch
points, one branch for rows 0 and 1 and one for rows 2 and 3) and the
column's register tap. A register of a column's launch or alignment module,
and a register whose only links to tiles go to one row-0 tile, belongs to
that column and hangs on its tap behind a copy of its clock gate. Clock gates with many registers are copied
by region (128 registers a copy, 40 in the collector, whose gate enables come
late in the cycle, but 128 for the skid, whose enable comes from registers
only), so that the tree below each gate is shallow and the
gate's clock comes late enough for its enable. The strip's directly
clocked registers hang on buffers of their own, one for each region of at
most 20 registers, and they and the early ``stall`` register take their
clock behind the strip tap's delay buffers, through a tree buffer beside
the tap, so that their paths to the strip's gated registers share that
clock path (from run P30 on; before it each had its own chain from the
entry, and the 66 direct registers were clocked 60.8 ps apart on P29's
global route). Every gate or tap is then
delayed to the tiles' ``clk`` pin arrival plus the tile's mean insertion,
measured on a global route, in two rounds. Each column's register tap and
the strip tap drive their gates through a tree of their own, since a
single net across a column's 89 um or the strip's 300 um clocked the far
gates up to 143 ps (column tap) and 191 ps (strip tap) after the near ones
(runs G20 and C18). After the balance, the test multiplexer's ``clk``
input is delayed by a chain of BUFx2 beside the multiplexer. With
``test_mode`` high that input reaches the AXI registers without the
divider's clock-to-output and inverter, which come ahead of the other
input in ``func``. The chain is sized on a global route so that the AXI
registers' mean arrival at SS is the same in both modes, since in
``shift`` they count towards ``core_clk``'s skew. Each chain's top flops
are then threaded again from the latest clock arrival to the
earliest in bins of 10 ps at FF, each flop taken at the later of its
``func`` and ``shift`` arrivals, so that no scan link's capture flop is
clocked more than a bin after its launch flop, and the stage repairs on a
global route's parasitics, on which the groups were balanced. The divider's path to the multiplexer is kept from repair, since it is also
data. Its other loads (the divider's own toggle and ``axi_phase``) hang
behind a chain of 14 BUFx2 that repair also leaves alone: the divider sits
on the early tap, about 230 ps ahead of the strip registers at FF, and
``axi_phase`` missed hold by 142.1 ps there, which the repair did not
buffer since the path carries the AXI clock's source (probe H15).

The stage's repair and the global route stage's repair keep the global
route's parasitics as SPEF over a placement estimate, so that only the
nets that a repair changes are estimated again; a repair on the global
route itself routed again for every endpoint, about 3.6 s each (P19).
The feed from the front end into column 0 and the column stages misses
hold at FF although the balance has the two ends within about 10 ps at
SS: the strip tap reaches the front end mostly through cell delay, the H
reaches the columns mostly through wire delay, and only cell delay
shrinks from SS to FF (92 ps apart at FF on P21's worst path). Those
paths have about 630 ps of setup slack and are buffered by the repair
(2,068 to 2,534 buffers in the tree stage, runs P21 to P27). From run P31
on, hold repair may use the kit's hold buffers (HB1 to HB4 at RVT), which
give about 2.5 times a BUFx2's delay at FF for 1.4 times its area; P29's
database held 3,053 BUFx2 hold buffers, 775 of them in chains of two or
three, and 458 of them in 20 x 26 um of column 0's band that cells filled
to 93%, where the detailed route's violations gathered (probe R06).

The hold repairs of the tree, global route and change stages time three
modes together: ``func`` at SS and FF, ``shift`` at SS and FF, and the
``func`` constraints at FF alone. With both corners in one mode the fast
corner reads ``axi_clk``'s latency through the slow corner's divider
path, so hold from ``core_clk`` to ``axi_clk`` is repaired only in the
FF-alone view; probe H15 found misses on that pair only with both corners
loaded (three scan inputs) and none with the fast corner alone. In the
flow's ``shift`` view ``test_mode`` is held at the multiplexer's select
pins rather than at the port, because OpenSTA passes no rising edge
through an ICG whose test enable is held high.

``stall`` and the core reset reach the tiles through trees of the same
shape in the west channels.

11 Tile port budgets
====================

Tile port budgets are set against the tile's mean clock arrival with the
888.8 ps period and 25 ps setup uncertainty, and are listed in the next table.

======================================  =====  ========  ========  ==============
Ports                                   Dir    Max       Min       Inside tile
======================================  =====  ========  ========  ==============
northbound_in_valid                     in     400 ps    15 ps     463.8 ps
northbound_out_valid                    out    490 ps    0 ps      373.8 ps
other northbound_in_*, southbound_in    in     600 ps    15 ps     263.8 ps
other northbound_out_*, southbound_out  out    320 ps    0 ps      543.8 ps
rst_n                                   in     400 ps    0 ps      463.8 ps
stall                                   in     450 ps    0 ps      413.8 ps
scan_in                                 in     400 ps    0 ps      463.8 ps
scan_out                                out    300 ps    0 ps      563.8 ps
test_mode, scan_en                      in     static    static    none
======================================  =====  ========  ========  ==============

The neighbor budgets come from a path that starts at a register of tile A,
passes its row-step adder to a north pin, crosses a row channel and ends at
the input register of tile B. Tile A keeps 888.8 - 25 - 320 = 543.8 ps for
the adder, and tile B keeps 888.8 - 25 - 600 = 263.8 ps for the pin and its
clock-gate enables. The allowance for the channel wire is 10 ps (a 4 um
crossing and the pin access), and the OCV allowance is 5% of the whole
863.8 ps path, 43.2 ps. Both budgets then hold with 3.0 ps to spare:

   600 >= 543.8 + 10 + 43.2 = 597.0
   320 >= 10 + 263.8 + 43.2 = 317.0

The minimum delays do not bound neighbor hold by themselves. Tile B assumes
that its inputs change no earlier than 15 ps after its mean clock, while tile
A promises only 8 ps (its output minimum of 0 ps plus the hold uncertainty).
In practice every neighbor output is a register or the row-step adder after a
register, and an SLVT SDFHx1 scan flop at the FF corner, at its smallest load
and input slew, has a clock-to-output of 22.9 ps in the kit's Liberty. Neighbor hold across
the channels is checked by flat timing of the whole die at the fast corner,
not by these budgets.

The block valid is split differently, because in the receiving tile it
feeds the enables of the bus clock gates, whose clock pins sit about 185 ps
ahead of the registers' mean arrival, while in the driving tile it comes
straight from a register. The receiver keeps 463.8 ps and the driver
373.8 ps, and 400 + 490 covers the 888.8 ps period with the 25 ps
uncertainty and the allowances above. The top drives row 0's valid from its
launch register within the same 400 ps.

``rst_n`` feeds only the tile's reset register, so the top has 400 ps to
distribute ``core_rst_n_q`` through the west channels. ``stall`` drives the
clock-gate enables, whose check is against the gate's own earlier clock, so
the tile keeps the larger share. The scan budgets bound the scan wiring in the
channels in ``func``. Scan data moves only in ``shift``, at 10 ns.

12 Top budgets and verification
===============================

12.1 Top port budgets
---------------------

The top's port budgets are the specification's, set against the mean clock
arrival at the port registers with a BUFx2_ASAP7_75t_R driver and a 4 fF
load, and are listed in the next table.

==============================================  =====  ==========  =========  ==============
Ports                                           Dir    Max         Clock      Inside top
==============================================  =====  ==========  =========  ==============
setup_*, quad_ready, rst_n, scan_in, controls   in     355 ps      core_clk   508.8 ps
quad_*, setup_ready, axi_phase, scan_out        out    400 ps      core_clk   463.8 ps
s_axi_* inputs                                  in     890 ps      axi_clk    862.6 ps
s_axi_* outputs                                 out    890 ps      axi_clk    862.6 ps
rst_n to setup_ready                            path   355 + 400   core_clk   108.8 ps
==============================================  =====  ==========  =========  ==============

Minimum delays are 0 ps. Every output is driven from a register, except
``setup_ready``, whose only input-to-output path is the AND with ``rst_n``.
Each scan chain ends on the top flop nearest its ``scan_out`` pin, so
``scan_out`` also leaves a register beside its pin in ``func``.
Both pins sit side by side. ``quad_ready`` arrives 355 ps into the cycle and
drives the admission decision, ``stall_next`` and ``setup_ready_q`` within the
remaining 508.8 ps.

12.2 Cell mix
-------------

SLVT cells are at most 35% of each level's cells.

12.3 Verification plan
----------------------

A reference model computes coverage and quad records from the
definitions in section 1 and writes vectors. The self-checking top testbench
is written from this specification and the Mauke-FR Interface, checks every
quad bit for bit in order and exactly once, and uses ``axi_phase`` as the AXI
master's enable. Every run starts with a second joint reset from an idle
state with a write response pending. The runs are listed in the next table.

===========  ============================================================================
Run          Coverage
===========  ============================================================================
workload     ``block_rate_pct`` and ``quad_rate_pct`` (both must be 100), the mixed stream of section 3.3, the streams of section 3.5 at their required rates, and the largest block latency
random       random traffic with random ``quad_ready`` and ``setup_valid`` gaps, sample counts and positions, several seeds
reset_core   core reset alone in mid-traffic at its minimum length, ``setup_ready`` low with ``rst_n`` low, a transfer in the first ready cycle after it
reset_axi    AXI reset alone in each cycle of a write and of a read, an access in the first cycle after it, the core running on its sampled positions
reset_both   both resets from a random start, and ``rst_n`` falling in each phase of each AXI handshake
axi          register map, reset values, the collisions in the Mauke-FR Interface, section 5 (position writes aimed at transfer acceptances until a transfer is accepted on a write's commit edge and on the edge after), and ``quad_ready`` low with the buffer full
extreme      A, B and C at -2^31 and 2^31 - 1, degenerate edges, samples exactly on edges, every sample count, and the model's extreme vectors
packing      blocks offered while two earlier blocks drain (admission in the same cycle), blocks of 1 to 16 quads behind random backpressure, a block with only quad 15 left beside a block whose fifth survivor in the window is quad 14, blocks with survivors in rows 0 and 1 alternating with blocks with survivors in every row at four cycles per transfer, a consumer that raises ``quad_ready`` only when ``quad_valid`` is not 0, and a last block refused with nothing behind it (one fully covered transfer, and three back to back, at sample count 8), whose last quad must arrive within 13 + P + 16N cycles of the first handshake for N transfers of P passes
vectors      the model's random vectors, checked quad for quad
two_pass     L < 8 only: the model's two-pass vectors (sample count 8), whose positions change in one register between transfers that follow each other directly, then positions and sample counts rewritten under a stream of transfers, free and behind random backpressure
===========  ============================================================================

The runs of ``designs/mauke_fr.json`` build the design at L = 8, and
sign-off runs them. The four-lane build (``tb/mauke_fr_lanes4.json``,
``make bench-lanes4``) compiles copies of the top and the tile with a
``SAMPLE_LANES`` default of 4, because the tile is instantiated without a
parameter override and sign-off's bench never overrides one. It runs
two_pass and every other run of the table (random with two seeds), 11 in
all, whose expectations follow the passes of section 4. At a sample count
of 8 the workload then expects a block rate of 50, eight cycles per
transfer in the mixed stream and a latency counted from each block's first
pass. The light stream runs at the reset sample count of 1 in one pass, at
four cycles per transfer. Streams A and B must also run at four cycles per
transfer. two_pass must see at least 10 back-to-back transfers that move
samples 0 to 3, 10 that move samples 4 to 7 and 10 that change the number
of passes.

The tile has its own testbench for gate simulation and mutants. Its carry run
drives every edge, lane and pixel to sample values of -1, 0 and +1 at every
scale, so that each carry span of the sign test decides a result. The project's
own scripts cover a scan shift simulation through every chain, a four-state
reset simulation in which no control output is unknown after reset, flat
timing of the whole die in both modes at the slow and fast corners, insertion
delay and skew, and the floorplan check (utilization, SLVT share, channel
widths, pin sides and facing, routing layers and scan chains), as well as the
sum of the two levels' static drop. The ``signoff`` command covers the rest.
Results of every run are recorded in the run table of the repository.

The tests that the Mauke-FR requirements and the plan review ask for are
listed in the next table beside the bench run or check that covers them
and their result in release run RL03 (``runs/rl03-release-run.rst``, with
sign-off's reports under ``build/signoff/``). The bench runs are those of
``designs/mauke_fr.json``. Sign-off ran each on the RTL, and its gate
simulation ran each again on the synthesized and the final netlist from
three random starts and from all ones (22 of 22 items passed). A test
that is not fully covered is listed as a miss.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Test
     - Covered by
     - RL03
   * - Core reset alone, in mid-traffic, at its minimum length
     - ``reset_core``: 8 resets of 4 cycles, each 20 to 120 cycles into a
       stream of 40 random transfers, with random ``quad_ready`` (held low
       in one round). The port checker holds ``setup_ready`` low while
       ``rst_n`` is low and until the second ``axi_clk`` edge after it,
       and ``quad_valid`` low from the cycle after ``rst_n`` is low. The
       register values are read back after the resets.
     - pass
   * - AXI reset alone, in mid-traffic, at its minimum length
     - ``reset_axi``: 12 resets of 2 ``axi_clk`` edges, one at each of
       edges 0 to 5 of a write and of a read, with 12 transfers in flight.
       No valid or ready output may be high after a reset edge, and the
       registers read back their reset values.
     - pass
   * - Both resets together, at their minimum lengths
     - ``reset_both``: 6 joint resets in traffic, with ``s_axi_aresetn``
       falling before, with and after ``rst_n``, which is low for 4
       cycles, and released 2 ``axi_clk`` edges after ``rst_n`` rises.
       Every run begins with a joint reset and repeats it with a write
       response pending. The transfers after it must use the reset values.
     - pass
   * - Resets from a random start
     - Every run's first joint reset, from the power-up state, which gate
       simulation sets to three random starts and to all ones on both
       netlists. The four-state reset below starts from unknown values.
     - pass
   * - Each reset in each cycle of a transfer between the clocks
     - ``reset_both``: the core reset alone in each of the 12 core cycles
       after an ``axi_clk`` edge of a write (address and data together,
       and data one edge late) and of a read, 36 resets, with no write
       lost, no read answered twice and no handshake cut. ``reset_axi``: the AXI reset
       at each of ``axi_clk`` edges 0 to 5 of a write and of a read. Both
       resets together were not applied in each cycle: the six joint
       resets fall one or two core cycles after an ``axi_clk`` edge.
     - pass for each reset alone; miss for both together
   * - An access in the first cycle after each reset ends
     - ``reset_core``: a transfer offered through each core reset must be
       taken in the cycle after the second ``axi_clk`` edge.
       ``reset_axi``: a read or a write is offered at the first
       ``axi_clk`` edge after each AXI reset at which the protocol allows
       a valid. ``reset_both``: transfers are offered through each joint
       reset, but the bench does not assert that the first is taken in
       the first ready cycle.
     - pass for each reset alone; miss for both together
   * - Sustained workload
     - ``workload``: ``block_rate_pct`` 100, ``quad_rate_pct`` 100, the
       mixed stream at 4 cycles a transfer and a largest block latency of
       12 as the bench counts it (11 by section 2.3). Its activity gives
       sign-off's power, 145.6 mW at TT.
     - pass
   * - Scan shift through every chain
     - ``make scan-shift-mauke_fr`` on the routed netlists of the top and
       the tile (8 chains of 3,756 flops, Verilator) and
       ``make scan-shift-mauke_tile`` (2 chains).
     - pass
   * - Four-state reset
     - ``make reset-four-state``: Icarus on the RTL of both levels, a joint
       reset from unknown values (``rst_n`` low for 4 cycles,
       ``s_axi_aresetn`` released 4 cycles after it), and no control
       output unknown in the 50 cycles after. It was not run on the
       netlists.
     - pass
   * - Review R1, buffer admission
     - ``workload`` (both rates 100) and three ``random`` runs, in which
       the scoreboard sees every quad exactly once.
     - pass
   * - Review R2, setup handshake during a stall
     - ``random``: back-to-back transfers with random ``quad_ready``.
     - pass
   * - Review R3, latency
     - ``workload``: largest block latency 12 as counted (limit 17).
     - pass
   * - Review R4, AXI reset when both resets end together
     - ``reset_both`` from random starts (gate simulation) and the
       four-state reset.
     - pass
   * - Review R5, transfer in the first cycle of a core reset
     - ``reset_core`` with the port checker's rule on ``setup_ready``, and
       the path from ``rst_n`` to ``setup_ready``: +9.8 ps setup at SS in
       sign-off and in flat timing, +43.6 ps hold at FF in flat timing.
     - pass
   * - Review R6, scan return of row 3
     - The scan shift check on the routed netlists, and ``make
       check-die``, which fails only on the starting utilization.
     - pass
   * - Review R7, strip routing
     - The top's global route without overflow (run G18, and the route
       stage of RL03 from RL02's global route). Detailed routing left
       2,095 violations at sign-off.
     - miss (routing open)
   * - Review R8, divided clock insertion
     - Flat timing: ``axi_clk`` 507.6 ps at the latest register at SS,
       against 714 ps.
     - pass
   * - Review R9, hold between the top and row 0
     - Flat timing at FF: column base to row 0 +21.3 ps, row 0 to
       alignment +2.1 ps.
     - pass
   * - Review R10, empty blocks
     - ``workload``: the mixed stream at 4 cycles a transfer.
     - pass
   * - Review R11, first transfers after a joint reset
     - ``reset_both``: the sample count reads 1 after each joint reset and
       the first transfers are checked with the reset positions.
     - pass
   * - Review R12, core reset in a cycle with ``axi_phase`` high
     - ``reset_both``: the core reset in each core cycle of an AXI write
       and read.
     - pass
   * - Review R13, strip height
     - The top's global route at 75.60 um without overflow (run G18) and
       the static drop sum at that height (1.312% VDD, 2.062% VSS). The
       routed top carries R7's violations.
     - pass at global route; routing open as R7

Not run: both resets together in each cycle of an AXI transfer, and the
four-state reset on the netlists. Coverage (100% of lines and branches)
and mutants (30 of 30 and 20 of 20 caught) passed in the same sign-off.

12.4 RTL freeze
---------------

The RTL of both levels (``rtl/``) was frozen at commit ``2d7b71d``. The
freeze was reopened for the top alone, to replace the shared launch set
with the column feed and column launch of section 2.2. The reports of
release run RL03 gave the reason: the top's worst flat setup path outside the
collector runs from the shared set across the strip to column 3
(``launch_increment_q[72]`` to ``u_tile_r0_c3``, -66.9 ps, 408 of 4,840
endpoints failing), the set's long nets carry most of the 1,036 pins over
the slew limit, and its 1,589-track cut set the strip at 75.60 um, against
the 32.40 um of the outline (section 8.3). The tile's RTL is unchanged, so
its sign-off stands, and the top's ports and cycle timing are unchanged.
The new freeze commit is recorded here when the top's RTL is final.

The column feed was then retimed (review R21), because the feed's wire and
an adder shared one cycle. With global route parasitics on the placed and
tree-built top at the 51.84 um strip (run P14; SS, ``func``, ``scan_en`` at 0),
2,379 endpoints failed setup before the stage's repair, the worst at
-405.8 ps, and -266 ps remained after it at ``north_base``. The reported
paths ran from S1's base register across the strip and through column 3's
carry-save level and 42-bit add into its launch base (-81.8 ps), and from
the partial product register through a 37-bit final adder (about 430 ps)
and four wire repeaters (about 290 ps) into column 3's launch increments
(-172.0 ps). The retiming keeps every launch register's value at every
edge, so the ports' cycle behaviour and the latency are unchanged.

The skid's clock gate enable then lost the refusal (section 3.2, reviews
R22 to R24). On run P27's global route (SS, ``func``, ``scan_en`` at 0)
the worst setup path ran from ``quad_ready`` through the buffer's
free-slot count and the refusal into the skid gate copies' enables
(-60.2 ps, 16 endpoints), and a shallower tree below the gate (run P28)
left it at -56.9 ps. The skid now loads every offered block with a
surviving quad, and only its unseen contents change.

The buffer's group gate enables and the packer's lane gate enables then
took ``quad_ready`` through a final select only (review R22). On run P29's
global route (SS, ``func``, ``scan_en`` at 0) the buffer's gate enables
missed setup from ``quad_ready`` by up to 54.1 ps (22 endpoints), after
86 ps of input wire and about 250 ps of admission logic, and a lane gate
enable by 37.3 ps. Each enable is now formed for both values of
``quad_ready`` from registers, and ``quad_ready`` selects between the two
in ``mauke_late_select``, which synthesis keeps whole and maps onto an
inverter and an AO22 cell, so that ``quad_ready`` passes one complex gate
(keep attributes on two wires were tried first: ABC folded the select
into the enables' logic, five cells deep, where P29's netlist had six).
The ports' behaviour is unchanged: a Yosys equivalence run of the buffer
and packer against the earlier RTL proved all 8,159 compared signals
equal, and left 3 unproven when the two enables of the group gates were
swapped.

Buffer admission then changed from free slots to groups (review R25,
sections 3.1, 3.2 and 3.4). Every block kept its 16 slots until its last
survivor left, so a block whose fifth survivor lay in quads 4 to 7
refused the block behind it for a cycle however lightly the output was
loaded. Each transfer of the light stream of section 3.5 stalled the
array for one cycle, so it ran at five cycles per transfer. The order and
content of the quads at the ports are unchanged, and only the cycles in
which blocks are admitted move. Synthesis of the changed top gives 47,347
cells and 7,147.3 um², against 47,366 cells and 7,154.3 um² for commit
``5311394`` in the same build folder.

Buffer admission then changed from groups of eight, one per block half, to
groups of four, one per block row (review R26, sections 3.1, 3.2 and 3.4).
A block kept a group of eight for one survivor in each half, and the
buffer held at most two blocks, so streams A and B of section 3.5 refused
a block for a cycle and ran at five cycles per transfer. The order and
content of the quads at the ports are unchanged, and only the cycles in
which blocks are admitted move. Synthesis of the changed top gives 47,899
cells and 7,300.1 um².

The column launch and mask alignment registers then took complements
(section 2.2), which brought the top from 47,899 to 40,144 cells against
the sign-off size limit of 48,000, so that the buffer change that follows
fits. The ports are unchanged: the port comparison with commit ``c0b5bc2``
found no mismatch in 200,000 cycles with each of three seeds, at eight
and at four lanes.

Buffer admission then changed from groups of four, one per block row, to
twelve groups of two that hold pairs of a row's survivors, and the stall
register was separated from the skid's full flag (review R31 and R28,
sections 3.1, 3.2 and 3.4). A block kept a group of four while one
survivor was left in a row, so stream C of section 3.5 refused a block
for a cycle and ran at five cycles per transfer, and stream E kept the
output at 3.40 quads a cycle. Every refusal stalled the array, also in a
cycle whose alignment output offered nothing or an empty block, so stream
F at four lanes ran at nine cycles per transfer (review R37 has the empty
block's case). The order and content of the quads at
the ports are unchanged, and only the cycles in which blocks are admitted
move. The stall decision's survive term is ORed per sample lane before
the lane enables, because formed from the survive flags it took the lane
enables' fan-out and missed setup at ``setup_ready_q`` by 130.1 ps at
placement (run P37). Synthesis of the changed top gives 45,280 cells and
7,593.4 um² (commit ``8ee10b1``, with the sample increments' cone at its
own synthesis target), against 40,144 cells and 6,949.2 um² at commit
``8e19d22``.

The admission and the group gate enables then took the block's pair
count from a register (section 3.2, review R29). After the tree stage of
run P38 (SS, ``func``, propagated clocks on placement parasitics) every
leading setup path ran from the skid's full flag through the skid's
select of the survive flags, the row compaction and the pair positions
into the enables of the twelve group gates, about 1,050 ps of logic,
and missed by up to 351.5 ps. The ports are unchanged: the port
comparison with commit ``b0cdf7b`` found no mismatch in 200,000 cycles
with each of three seeds, at eight and at four lanes. Synthesis gives 45,720 cells and
7,637.4 um² (commit ``b0f82dc``).

From the freeze on, CI runs the sign-off's coverage check on both levels (90% of
lines and branches) with the design, bench and mutant checks. A change to
``rtl/`` after the freeze names its reason (a failing test, report or
review finding) in its commit and in this section.
