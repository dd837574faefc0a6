Tile placement at two lags
==========================

The tile at ``PRED_LAGS`` 2 went through the committed flow to detailed
placement (``make tile-place tile-report``), and was read at the slow corner
with the flow SDC, scan flops, clock gates, 5% derates, 30 ps uncertainty and
ideal clocks. This is the trial netlist's placed timing.

.. image:: t03_tile_placed.png

The floorplan script printed::

    floorplan: cell area 3503.71 um2 after scan (2414 flops counted as SDFHx1)
    floorplan: core 65.232 x 92.880 um (6058.75 um2), aspect 1.424, utilization 57.83%
    floorplan: die 66.960 x 95.040 um

Setup missed by 32.1 ps with a TNS of -328.9 ps. The worst paths all start
at the S3 carry-save rows and end at the noise register or at the S1 operand
register that loads the noise value being written (the decision loop's second
cycle)::

    -32.1  u_datapath.rows_s3[32]  ->  g_early_noise[0].g_lag[1].operand[3]
    -25.4  same start              ->  g_early_noise[0].g_lag[1].operand[1]
    -21.8  same start              ->  u_datapath.loop_noise[1]

Along the worst path three XNOR levels (the last two carry-save levels) take
200 ps, the carry and saturation compare 470 ps, and the rest is buffering of
the result to the noise copies. Most gates on it are still RVT, so the
clock-tree stage's repair has Vt swaps left to use. The LMS update that set
run t02's worst path is no longer among the worst five at two lags.

Hold at the fast corner missed by 0.3 ps (TNS -4.4 ps) at input registers fed
straight from the pins; no hold repair runs before the clock tree.

Global routing of the placed tile, at a 0.25 layer adjustment on M2 to M6,
had no overflow: M2 45.5%, M3 46.0%, M4 25.0%, M5 9.1%, M6 3.8%, 178 mm of
wire.

=========================== ================= =================
figure                      three lags (t02)  two lags
=========================== ================= =================
synthesized cells           39,304            26,982
core (um)                   77.328 x 110.160  65.232 x 92.880
utilization at floorplan    58.11%            57.83%
setup WNS / TNS (ps)        -49.2 / -9,259    -32.1 / -328.9
hold WNS (ps, fast)         -0.3              -0.3
global-route overflow       0                 0
=========================== ================= =================

Not run at this stage: the clock tree, post-tree timing repair, routing and
any sign-off group but the early one. ``signoff run --early`` on this database
passed lock, placement (taps), sdc, constrained and exceptions in both modes.
