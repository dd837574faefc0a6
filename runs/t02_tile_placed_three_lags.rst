Tile placement at three lags
============================

The first placement of the whole tile, at ``PRED_LAGS`` 3, used the flow's
settings as committed (``make all``: synthesis, floorplan from the scan-swapped
cell area at 58% and 1.4:1, pin placement, grid, global and detailed placement
with timing-driven repair), read at the slow corner with the flow SDC, scan
flops, clock gates, 5% derates and 30 ps of uncertainty, with ideal clocks.

The outline came out at 77.328 um by 110.160 um (core), 58.11% utilization
after floorplan repair, and no global-route overflow. Setup missed by 49.2 ps
(TNS -9,259 ps), all in the LMS accumulator update of S1::

    -49.2  u_datapath.lms_positive[36]  ->  g_bank_row[3].g_bank[0].u_bank.g_lag[0].value[9]
    -48.9  same start                   ->  ...value[6]
    -42.7  same start                   ->  ...value[10]

About 330 ps of the 990 ps arrival is the fanout of the sign copy: the scan
flop's own clock-to-QN of 124 ps at a 170 ps slew, then an inverter and two
buffers driving 27 and 36 loads. The decision loop had margin (S3 noise
register +72.8 ps, S2 rows +64.2 ps). Fast-corner hold missed by 0.3 ps at
input registers fed straight from pins, which the clock-tree stage repairs.

The run decided nothing on its own, because the prediction order moved to two
lags on the cell count (run t01). It showed that the loop split holds at three
lags, and that the sign fanout of the LMS update is the path to watch.

=========================== =================
figure                      three lags
=========================== =================
synthesized cells           39,304
placed cells                41,269
core                        77.328 x 110.160
setup WNS / TNS (ps)        -49.2 / -9,259
hold WNS (ps, fast)         -0.3
global-route overflow       0
=========================== =================
