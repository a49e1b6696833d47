.. ----------------------------------------------------------------------
.. ho01-handoff-views.rst
.. Run HO01: hand-off views of release run RL03
.. ----------------------------------------------------------------------

============================================
Run HO01: hand-off views of release run RL03
============================================

What was run
============

HO01 is the first call of ``make handoff`` and ``make check-handoff``,
in a worktree of commit ``34ed055`` whose ``build/`` held copies of
release run RL03's final databases: ``build/mauke_fr/final.*``,
``build/mauke_tile/final.*`` with the tile's views, and sign-off's outputs
under ``build/signoff/``. RL03's inputs are those of commit ``8e3a488``.
No stage was run again, because the target reads its inputs as files and
has no prerequisites. The call was::

   make handoff HANDOFF_RUN=RL03 HANDOFF_COMMIT=8e3a488
   make check-handoff
   make check-handoff-selftest

A second call of ``make handoff`` at ``e9a3346``, which moved comments
and merged two comparisons in the scripts, wrote the same LEF and models
but for their origin lines. ``make handoff`` took 4 minutes on four threads (under 1.5 GB a session),
and ``make check-handoff`` 5 minutes for three corners. The views written
are listed in the next table, with sizes from ``build/handoff/manifest.txt``.

===========================================  ===========
View                                         Bytes
===========================================  ===========
``mauke_fr.gds``                             167,424,808
``mauke_fr.lef``                             110,254
``mauke_fr_ss.lib``                          531,839
``mauke_fr_tt.lib``                          531,254
``mauke_fr_ff.lib``                          530,506
``mauke_fr.v``                               8,757,575
``mauke_tile.v``                             2,757,426
``mauke_fr.spef``                            179,433,804
``mauke_tile.spef``                          47,634,027
``mauke_fr_func_{ss,tt,ff}.sdc``             313,983 to 321,147
``mauke_fr_shift_{ss,tt,ff}.sdc``            311,066 to 325,146
===========================================  ===========

What the first trials showed
============================

- OpenSTA's model writer gave the ``s_axi_`` ports no arcs. It relates
  every arc to the pins of its clock, and ``axi_clk`` is defined on the
  clock multiplexer's output. The hand-off script adds them against
  ``clk``: setup as data delay less the capture insertion plus setup time,
  hold the other way round, and clock to output as the latest arrival, a
  single value at 4 fF.
- Written after the AXI4-Lite arcs had been timed, the model's clock to
  output came out 12 to 15 ps late against the netlist. The writer sets the
  port loads aside and back, and a load set again after the parasitics is
  timed wrongly until they are read again (``s_axi_rdata[3]`` 674.4 ps
  against 677.2 ps). The model is now written first, and the parasitics are
  read again before the AXI4-Lite arcs.
- The writer listed ``VDD`` and ``VSS`` as signal inputs. They become
  supply pins of the corner's voltage.
- The abstract blocked each layer only up to its last shape, 0.51 um short
  of the north edge, and carried the M1 and M2 rail ends and the M8 edge
  stubs as supply pins. The blockages now cover the whole die and the
  supply pins are the M9 straps alone.
- In the check's netlist session the AXI4-Lite ports, timed against
  ``axi_clk`` with its source latency set aside, were credited 10.23 ps of
  reconvergence pessimism that no outside path has. Pessimism removal is
  off there, since every path compared starts or ends outside the block.

The check on RL03's views
=========================

Every item passed. The timing items are summarized in the next table.

========  ============  ===================  ========================  ==========================
Corner    Port slacks   Largest difference   ``clk`` tree path (rise)  Earliest clock to output
========  ============  ===================  ========================  ==========================
SS        1,058         +0.40 ps             71.80 to 548.42 ps        46.52 ps sooner
TT        1,058         +0.39 ps             57.93 to 412.69 ps        31.93 ps sooner
FF        1,058         +0.41 ps             50.72 to 337.31 ps        22.95 ps sooner
========  ============  ===================  ========================  ==========================

The largest difference is in each case the clock to output of
``axi_phase``, read from the model's table between its 2.88 and 5.76 fF
points. The earliest clock to output is the netlist's, against the
model's single value, and is largest on ``s_axi_wready``. Some lines of
the check::

   PASS pins: 705 signal pin shapes and their labels, VDD 15 and VSS 16 supply shapes, as in the GDS
   PASS timing FF: 1058 port slacks within 1.0 ps of the netlist's (largest +0.41 ps, axi_phase clock to output); clk insertion 50.72 to 337.31 ps at the rising edge as the netlist's
   check-handoff: 0 failed

On the bad copy (``tests/cases/handoff_bad_views.py``, the FF corner
alone) the check failed three items, as ``make check-handoff-selftest``
expects::

   FAIL ports mauke_fr.v: missing 1 (scan_out[7])
   FAIL pins: quad_ready on M5 has no GDS pin shape at (198.464, 0.000); ...
   FAIL timing FF: axi_phase clock to output slack 121.804 ps, netlist 443.555 ps; ... and 1054 more
   check-handoff: 3 failed

Unchecked and weak points
=========================

- The views come from a top that is not signed off (RL03's open items).
- The models carry test ports only in part: setup and hold on
  ``scan_in[2]`` and ``scan_in[4]`` to ``[7]``, clock to output on
  ``scan_out[7]``. Why the writer leaves out the other bits was not found.
  The check does not compare the test ports.
- The ``s_axi_`` arcs and the check use the same rule, so for them the
  check shows only that the files carry the netlist's timing.
- The SDC files are copies of sign-off's and are not compared.
- ``make handoff`` has not yet been called by a release run on its own
  fresh build.
