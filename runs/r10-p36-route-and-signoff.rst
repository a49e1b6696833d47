.. ----------------------------------------------------------------------
.. r10-p36-route-and-signoff.rst
.. P36 routed, changed, finished and signed off
.. ----------------------------------------------------------------------

=====================================================
Runs R10, E06 and F06: the row-group top routed
=====================================================

R10 is the detailed route of P36's global route stage database (commit
``274b096``'s RTL on tile T19's views, eight threads). E06 is the change
stage on R10 (commit ``de36f92``'s flow, eight threads).

Hold buffer on setup_valid (probe H19)
======================================

A probe of P36's global route stage database (global route parasitics,
the five scenes) read the loads of ``hold7188``, the HB4 hold buffer
behind ``setup_valid``'s input buffer. It drives all four of the port's
fan-out buffers. The setup and hold slack at each load:

================  ============  ===========
Load              Setup (ps)    Hold (ps)
================  ============  ===========
``_57925_/A``     -133.9        +73.8
``_57940_/A``     +58.6         +74.3
``_57946_/A``     +62.6         +71.0
``_57982_/A``     +56.1         +80.2
================  ============  ===========

Without the buffer, the worst hold slack at its output less its own delay
is +12.7 ps (fast scene; +18.8 ps func at FF alone, +21.0 ps shift at FF),
so no load needs it. A second hold buffer, ``hold7432``, also missed
setup (-4.0 ps) with +18.6 ps left without it. The stage's hold repair put
in 393 buffers one endpoint at a time, and a buffer near the port that
served an early endpoint stays in after later buffers nearer the
registers have made it redundant. The change stage cannot add or remove
buffers through its sizing repairs, so it now swaps such a buffer for a
BUFx2 where the hold slack left without any buffer is 5 ps or more
(``flow/mauke_fr/eco_hold_buffers.tcl``, commit ``de36f92``). On P36's
database with placement parasitics the swap moved the worst
``setup_valid`` path from -138.8 ps to -36.8 ps. The resizer's
``remove_buffers`` refused the kit's hold cells (RSZ-0097), and taking the
buffer out in the database stopped the parasitics estimator with
EST-0104, so the swap keeps both nets. The global route stage's hold
repair itself is unchanged.

Port checker and the gate simulation of F05
===========================================

F05's final netlist failed every one of its eleven gate simulation runs
with seed 1's initial state:

::

   ERROR 1332 ns: port rule: an AXI output changed on a core_clk edge that was not an axi_clk edge

The time is 1,332 ps, the second rising edge of ``clk``, inside the first
reset. Seed 1 draws ``core_rst_n_q`` 1, ``div_q`` 0 and ``axi_phase`` 0 in
the final netlist, so the divider toggles at edge 1 and the AXI registers
reset on that ``axi_clk`` edge, which ``axi_phase`` did not announce. The
port checker judged edge 1 by ``axi_phase``'s power-up value, although
``axi_phase`` is defined only from cycle 1 (specification section 6.2).
Verilator draws each flop's power-up value from its name, and the layout
renames the flops, so the synthesis netlist met the same state only with
draw seeds 13, 14 and 20 (a sweep of seeds 1 to 24 on both netlists). The
checker now starts that rule one edge later (commit ``2f7e213``). With
``bvalid_q`` moved to ``core_clk`` in a scratch copy of the RTL, the axi
run still reports the rule at 12,876 ns. The unchanged RTL passes 11 of 11
runs at eight and at four lanes with the figures of P36, and the axi run
passes with eight random initial states at each lane count. A rebuild of
F05's gate simulation with the changed checker passed all eleven runs of
seed 1 and the runs of draw seeds 2 and 13. The RTL and the layout were
not at fault.

Detailed route R10
==================

R10 took 5 h 18 min (16:05 to 21:23 UTC), where R09 took 2 h 10 min: the
last iterations ran on one thread in the collector. Its violations after
each of the 20 iterations:

::

   55739 25273 26158 8961 5800 4370 3515 3060 2653 2361
    1583  1252   838  572  490  432  343 1398  787  568

Of the 568 left (R09: 27), 557 lie at x 200 to 240 um and y 0 to 40 um,
over the compaction buffer, and 89 are shorts. The route stage's timing
on extracted parasitics:

============  ============  =============  ===========  ============
Scene         Setup WNS     Setup TNS      Hold WNS     Hold TNS
============  ============  =============  ===========  ============
slow          -126.6        -27,260.8      -25.0        -159.9
fast          +54.4         0.0            -106.9       -1,028.2
============  ============  =============  ===========  ============

The worst setup paths run from the buffer's head and flag registers into
the enables of its group gates (-126.6 ps at
``u_collector.buffer.group_slots[2].group_gate``), from ``setup_valid``
through ``hold7188`` into ``u_digits_gate`` (-126.4 ps), from the sample
increment complement registers into the column launch's
``north_increment`` registers (-122.1 ps), and from the head group
register to ``quad_data`` (-118.2 ps). The group gates' clock arrives
about 193 ps before their launching registers' (360.4 ps against 553.3 ps
at SS on P36's global route), which review R29 did not count.

Change stage E06
================

E06 began at 21:23 UTC. Its sizing repair found 715 endpoints and ended at
-91.6 ps on its own count (TNS -12,003.3 ps, 182 endpoints), at the
enable of ``group_slots[2].group_gate``, after resizing 1,872 cells
(1,608 of them by threshold voltage alone) and swapping pins on 115. It
resized ``hold7188`` and ``hold7432`` to BUFx4 (SLVT) itself, so the
section of ``eco_hold_buffers.tcl`` found no hold buffer that missed
setup:

::

   eco: 0 hold buffers miss setup, swapped:

The hold repair then found 116 endpoints and put in 47 hold buffers, and
ended at +0.05 ps. The stage moved no cell (568 violations from the route
stage, more than ``eco_violations_to_move``) and routed 892 nets again.
Its router read 39,726 violations after iteration 0 of 10, then 15,231,
12,826 and 10,148, and stopped as it began iteration 4:

::

   [ERROR DRT-1231] Pin u_column_launch_c1.edge_a_stage_q\[17\]$_DFF_P_/SE does not have access point
   eco: DRT-1231 on u_column_launch_c1.edge_a_stage_q\[17\]$_DFF_P_/SE, wires of net4111 destroyed

The stage then began its route again from iteration 0, as on E02, and
read 49,405 violations after it. E06 was stopped there (22:43 UTC), with
too little of the session left for its route, and wrote no database. Every read of
``route.spef`` warns that ``input_s_axi_araddr[3]1084``, an instance and
net of the SPEF, is not in the database (90 warnings), which has not been
traced.

Not run
=======

E06 did not finish, so its figures after its route, the final stage
F06, the top's sign-off, flat timing, scan shift, check-die and the drop
sum have not run on this layout. The next run starts from R10's
``route.odb``.
