Tile synthesis at two prediction orders
=======================================

The prediction order ``PRED_LAGS`` is set once, from the first synthesis of
the whole tile, to the value whose cell count comes nearest 26,000. Both runs
used the tile flow's synthesis (``make tile-synth``: Yosys through ORFS,
``CORNER`` WC, LVT first with RVT and SLVT allowed, empty adder map,
``-noabc``) on the same RTL, with only the default of ``PRED_LAGS`` changed.
The counts are from ``flow/common/count_cells.tcl`` on the synthesized netlist,
before scan insertion and placement.

========== ======= ======= ========= ========== ======= ========= ==============
PRED_LAGS  flops   gates   buffers   inverters  logic   total     area (um2)
========== ======= ======= ========= ========== ======= ========= ==============
3          2,786   16      3,407     2,925      30,168  39,304    4,750.6
2          2,418   16      2,389     2,073      20,084  26,982    3,327.7
========== ======= ======= ========= ========== ======= ========= ==============

Three lags give 13,304 cells more than the aim of 26,000 and two lags 982
more, so ``PRED_LAGS`` is 2: the predictor uses lags 2 and 3, with 32
coefficients in each tile. Both counts lie under the sign-off size bar of
1.5 times the planned 52,000 cells. Orders 4 and 5 were not synthesized in the
flow, because each lag adds about 12,000 cells.

The reference model's vectors were generated again for two lags, and the
testbench's lag count follows the RTL default.
