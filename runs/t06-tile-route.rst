.. ----------------------------------------------------------------------
.. t06-tile-route.rst
.. Tile clock tree, routing and first sign-off run
.. ----------------------------------------------------------------------

==============================================
Run T06: tile clock tree, routing and sign-off
==============================================

The placed tile of run T05 was taken through the clock tree, global and
detailed routing, fill and GDS (``make route-mauke_tile final-mauke_tile
views-mauke_tile``), then through a full ``signoff run`` on a copy of that
build (``-D tile_build=build/snap/mauke_tile``).

The first tree, built from RVT BUFx12f cells behind the port's BUFx2
driver, arrived at 245 to 312 ps at SS, over the tile's 250 ps share of the
insertion limit. An entry buffer at the clock pin and LVT tree buffers gave
182 to 229 ps. Leaf clusters of 15 raised skew to 35 ps and made global
routing overflow (86), so the clusters stayed at 16. The stock layer
reserve of 25% everywhere overflowed by 306 along the south band, where the
input registers and the hold buffers of the input ports sit at 82% row
fill. A reserve of 25% on M2 and 15% on M3 to M6 routed without overflow.

The stage figures are given in the next table (``build/mauke_tile/reports``).

=================  ================  ==========  ==============  ==========  ==========
Stage              Insertion SS      Skew SS     Setup WNS SS    Hold SS     Hold FF
=================  ================  ==========  ==============  ==========  ==========
Clock tree         208.5 to 229.9    21.4 ps     -61.3 ps        +5.2 ps     +4.2 ps
Global route       218.8 to 235.2    16.4 ps     -73.3 ps        +6.1 ps     +6.8 ps
Detailed route     196.4 to 228.5    32.1 ps     -54.3 ps        +14.8 ps    +1.7 ps
=================  ================  ==========  ==============  ==========  ==========

Detailed routing took 35 minutes on four threads and ended with no router
violation and no antenna fault. Utilization after fill is 62.7%.

The sign-off run passed 25 checks and failed two:

::

   FAIL  slack        28 of 30 items passed
         fail setup/func/SS: -0.05418 ns, northbound_in_valid to edge_slice[2].bus_gate/ENA; 27 of 2676 endpoints miss
         fail output_setup/func/SS: -0.003785 ns, northbound_out_edge_b[11]$_DFF_P_/QN to northbound_out_base[37]
   ERROR record       runs/signoff.csv has no row for mauke_tile
   figures: synth_cells=21360 die_area_um2=5311.8 cell_area_um2=3111.5 power_mw=7.2887 setup_slack_ns=-0.05418 hold_slack_ns=0.001703

Bench, gate simulation, coverage (100% of lines and branches), mutants,
equivalence, structure, crossings, DRC (no marker beyond the stock rules),
LVS, routing, grid, power and static drop all passed.

Two causes were read from the paths. ``northbound_in_valid`` had the 600 ps
budget of the neighbor data inputs, but it feeds the bus clock-gate enables,
whose clock pins sit about 185 ps ahead of the registers' mean arrival.
The neighbor drives it straight from a register, so its budget becomes
400 ps. Seven ``southbound_out_mask`` paths lost 44.7 ps after extraction:
23 ps of wire, and a capture clock 23 ps earlier than at global route as
skew rose from 16 to 32 ps. They are repaired by a post-route ECO stage on
the routed database (run T07).
