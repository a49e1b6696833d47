.. ----------------------------------------------------------------------
.. t08-tile-signoff.rst
.. Tile rebuilt to GDS and signed off
.. ----------------------------------------------------------------------

======================================
Run T08: tile to GDS and SIGNOFF PASS
======================================

T08 rebuilt the tile from a clean checkout with the closure changes of run
T07 (``make views-mauke_tile``, four threads, eight for routing and the
ECO). Placement repeated T05 exactly (-5.0 ps at SS), and the tree and the
global route repeated T07 (+20.1 ps setup, +7.6 and +7.0 ps hold).

Detailed routing again kept one short from iteration 21 on::

    violation type: Short
        srcs: net:_00357_ net:VDD
        bbox = (6.9270, 6.1930) - (6.9300, 6.2270) on Layer M3

The net is the scan input of ``northbound_out_increment[82]``, whose SI pin
sits under a via pad of the M2-to-M5 supply stack. A first attempt routed
that net again from its guides after the main route, and the short came
back (two violations after the first pass). The route stage now stops at
iteration 40 and hands up to ten violations to the ECO stage, which moves
each cell with a pin of a violating net within 0.5 um by ten sites,
legalizes only the moved and resized cells, and routes their nets again.
Here it moved the two flops on that net, and the ECO route ended with no
violation.

The stages are compared in the next table (SS and FF, ``func``, extracted
parasitics from the route stage on).

===================  ============  ==================  ===========  ==========
Stage                Setup SS      Hold SS / FF        Skew SS      Violations
===================  ============  ==================  ===========  ==========
Clock tree           +9.5 ps       +5.2 / +4.2 ps      n/a          n/a
Global route         +20.1 ps      +7.6 / +7.0 ps      16.2 ps      0 overflow
Detailed route       +0.4 ps       +12.9 / +3.2 ps     n/a          1
ECO, final           +8.3 ps       +15.3 / +7.7 ps     32.0 ps      0
===================  ============  ==================  ===========  ==========

The ECO resized or added 13 cells, moved 2 and routed 30 nets again. The
views stage then wrote the abstract and the SS, TT and FF timing models,
each in a session of its own.

``signoff run signoff/mauke_tile.toml`` passed every check but the two
pending rows that no longer held (``slack`` and ``record``). With both rows
removed and ``runs/signoff.csv`` written by a run with ``--record``, the
next full run gave::

    SIGNOFF PASS mauke_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

Its main items are listed in the next table.

==========================  ========================================================
Item                        Result
==========================  ========================================================
Setup, func SS              +8.3 ps, ``northbound_out_increment[95]`` to ``southbound_out_mask[2]``
Hold, func FF               +7.7 ps, ``northbound_in_increment[256]`` to its register
Port skew, core_clk SS      20.6 ps (limit 44.4 ps)
Clock slew, TT              28.0 ps (limit 60 ps)
Static drop                 VDD 0.216%, VSS 0.244% (tile share 1.0%)
Power, TT                   7.417 mW on ``+test=random +seed=1``
DRC, LVS, routing           0 violations, 0 shorts, 0 opens
Cells                       21,360 synthesized; 3,135.9 um2 of cells
==========================  ========================================================

The worst setup path at SS, from ``build/mauke_tile/reports/final_setup_paths.txt``::

    235.6  clock network delay (propagated)
    413.2 ^ northbound_out_increment[95]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    500.7 v _25656_/Y (INVx1_ASAP7_75t_L)
    ...   five levels of the carry-select sign test
   1005.2 ^ _38619_/Y (AND4x2_ASAP7_75t_L)
   1007.4 ^ southbound_out_mask[2]$_DFF_P_/D
   1015.7   data required time
      8.3   slack (MET)

Not checked in this run: hold inside the tile in flat timing of the whole
die, which the plan expects to read 4 to 6 ps worse than the tile alone.
The tile keeps 7.7 ps of hold at FF for it.

Run T10: rebuild and sign-off again
===================================

The common stage scripts changed for the top in commits ecdd789 and
66f24e0 (the tree stage's hook, the global route's limits, the GDS merge,
the setup repair split by mode in the global route and change stages). The
tile was rebuilt from its tree stage with them (``make THREADS=4
views-mauke_tile``, route and change stages at eight threads). Its global
route, routed and changed databases came out with the same contents, its
three views were byte-identical to T08's (``cmp``), and ``signoff run
signoff/mauke_tile.toml`` gave SIGNOFF PASS again, 27 checks, setup
+8.3 ps and hold +7.7 ps.
