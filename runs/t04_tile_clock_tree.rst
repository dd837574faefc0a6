Tile clock tree and global route
================================

The placed two-lag tile of run t03 was taken through the clock tree, the
post-tree repair and global routing (``make tile-grt``), with the clock wires
estimated on M5 and a tree of BUFx12 (LVT) buffers. The post-tree hook reads
the flow SDC again with the tree built, so the port budgets count from the
measured mean arrival, then repairs setup and hold at both corners.

The tree has 282 buffers and 194 dummy loads, and the repair added 892 hold
buffers. Arrival at the registers, midway between early and late, one corner
at a time:

======== ======== ================ ======
clock    corner   range (ps)       skew
======== ======== ================ ======
clk      slow     195.5 to 214.5   19 ps
clk      fast     112.5 to 124.9   12 ps
ring_clk slow     103.8 to 116.0   12 ps
ring_clk fast     60.2 to 70.5     10 ps
======== ======== ================ ======

Insertion stays under the tile's 350 ps and the planned 300 ps, and skew under
80 ps. The worst clock-pin slew at the typical corner is 30.9 ps. After the
tree and repair, with placement parasitics, setup at the slow corner missed by
2.0 ps (TNS -2.8 ps) and hold at the fast corner had +10.0 ps.

Global routing had no overflow (M2 47.1%, M3 46.8%, M4 26.6%, M5 11.8%,
M6 5.3%, 188 mm of wire), but with its parasitics setup missed by 43.4 ps on
523 endpoints (TNS -13,588 ps), and hold at the fast corner had +7.3 ps:

================================================= ============ ==========
from and to                                       worst (ps)   endpoints
================================================= ============ ==========
``ctl_q`` to the LMS accumulators                 -43.4        486
``rows_s3`` to ``loop_noise``                     -31.0        9
``rows_s3`` to the S1 operand registers           -25.3        11
``rows_s3`` to ``noise_history``                  -25.1        9
================================================= ============ ==========

Repair on the global-route parasitics reached -25 ps and then stalled for
several hundred iterations, so ``SKIP_INCREMENTAL_REPAIR`` is set until the
causes are removed. Three causes were read from the paths:

- The tree builder gives the 16 clock gates a tree of their own from the
  ``clk`` pin. The accumulators behind them are clocked at 186 to 191 ps
  against 229 to 237 ps at the ``ctl_q`` launch, and the 5% derates apply to
  both sides of the whole tree with no common path to credit. Delaying each
  gated branch by about 25 ps, or hanging the gates on the leaves of the
  register tree, removes about 43 ps; the accumulators' own paths have +77 ps
  of setup and +46 ps of hold to spare.
- Each ``ctl_q`` bit reaches the 512 accumulator flops through four buffer
  stages (about 137 ps). A copy of the step and adapt fields beside each bank
  keeps the cycle timing and removes most of that.
- The S3 loop spends about 220 ps in the last three compression levels and
  540 ps in the carry and saturation compare, and its last gate drives the far
  operand register at a 76 ps slew. It had +5.3 ps after the tree.

Cells after the tree: 28,417, of which SLVT 3,114 (11.0%).

Detailed routing of this database converged from 8,858 violations after the
first iteration to 1,105 after the second; its result is not recorded here.
