.. ----------------------------------------------------------------------
.. p07-top-routed-views.rst
.. Top placed on the routed tile's views, runs P07 and P08
.. ----------------------------------------------------------------------

==========================================
Run P07 and P08: top on routed tile views
==========================================

Both runs place the top of run S05 (RTL of P06, 66.96 um strip) on the
abstract and SS and FF timing models of the routed tile of run T08, whose
models carry the tile's clock tree path. The top's own clock is still ideal.

P07 read -236.2 ps and a TNS of -233.1 ns at SS in the flow's own figure,
with ``scan_en`` free, and -142.7 ps with ``scan_en`` held at 0. The worst
paths with ``scan_en`` free were the scan links from the row 3 tiles to the
last chain flops beside the ``scan_out`` pins, about 250 um, timed at the
core period::

    888.8   clock core_clk (rise edge)
   1113.8 ^ u_tile_r3_c3/scan_out[0] (mauke_tile)
   ...      eight BUFx12f_ASAP7_75t_R on the way to the west edge
   1606.5 ^ u_axi_registers.write_word_q[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)

Setup repair worked on them first and left the functional paths at up to
-142.7 ps (block offset, S1 bases, increment halves, reset to the tiles).
Sign-off's ``func`` mode holds ``scan_en`` at 0 and ``shift`` runs at 10 ns,
so the top's placement stage now repairs and reports setup with
``scan_en`` at 0 (``place_setup_case`` in the top's configuration). The
same repair on P07's database, in a trial session, gave -6.2 ps.

===  ===========================================  ==========  ==========  =========  ======
Run  Change                                       WNS (ps)    TNS (ps)    Hold (ps)  SLVT
===  ===========================================  ==========  ==========  =========  ======
P07  S05 on the routed tile's views               -142.7      -19,456.6   +17.7      1.1%
P08  setup repair with ``scan_en`` at 0           -3.9        -16.6       +18.3      1.8%
===  ===========================================  ==========  ==========  =========  ======

WNS and TNS are with ``scan_en`` at 0, hold with it free. P08 is the top's
placement result on routed tile views; it meets the -44 ps placement
target. The clock tree stage splits its repair the same way (setup with
``scan_en`` at 0, then hold with it free).
