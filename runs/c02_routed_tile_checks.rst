Project checks on the routed tile
=================================

The project's own checks were run on the routed tile of run t05. The clock,
scan, threshold and floorplan checks read the database before the threshold
ECO (``make check-clock-tile check-vt-share check-scan-shift check-floorplan
CHECK_STAGE=6_final LAYOUT_STAGE=6_final``); the ECO changes no connection and
no clock cell, and the SLVT share after it comes from the flow's final report.
The view check compared the views in ``build/abstract/axc_tile``, written from
the routed tile before the ECO, with the tile after it, both with the
extracted parasitics (``make check-views``).

Clock insertion and skew at the register clock pins, clock gates left out:

======== ======== ========== ======== ======== ======== ======
corner   clock    registers  min      max      mean     skew
======== ======== ========== ======== ======== ======== ======
slow     clk      2375       163.2    210.6    175.5    47.4
slow     ring_clk 91         74.4     84.4     79.2     10.0
typical  clk      2375       123.6    159.0    132.9    35.4
typical  ring_clk 91         57.3     66.7     61.7     9.4
fast     clk      2375       100.6    129.2    108.5    28.6
fast     ring_clk 91         47.2     57.4     52.0     10.2
======== ======== ========== ======== ======== ======== ======

Insertion stays under 350 ps and skew under 80 ps at every corner. The skew of
``clk`` comes from the delay stages ahead of the clock gates, whose registers
are the latest (up to 210.6 ps at SS).

Every one of the 1,008 boundary arcs of each view lies within 10 ps of the
extracted tile. With the parasitics of the routed tile in both sessions, the
register-to-output arcs that were up to 30.7 ps pessimistic on the tree-stage
views of run c01 now differ by at most 1.5 ps::

    views slow setup: worst error -7.4 ps at host_in[17] clk
    views slow hold: worst error 7.0 ps at host_in[17] clk
    views slow output: worst error -1.5 ps at ctl_out[92] clk
    VIEWS PASS: 1008 arcs of axc_tile_slow.lib within 10.0 ps of the tile

The error of run c01 came from the clock wires: the view check sets them on M5
when it has no SPEF, and ``abstract.tcl`` left them at the platform's estimate.

The gate-level shift passed through all nine chains (296 or 297 flops on each
``clk`` chain, 89 on ``ring_clk``, four reset synchronizer flops on none). The
floorplan check passed: 57.85% of a 67.392 x 92.880 um core, aspect 1.378,
677 pins on their edges and layers, 283 chained pairs aligned, signals on M1
to M6. SLVT is 10.7% of 29,098 cells after the ECO (10.37% before).
