Project checks on the routed array
==================================

The array-level checks of the project were run on the routed array of run a03
and again on that of run a04, each with the routed tile of run t05 after its
ECO: the clock check and flat timing on the top's netlist with the twelve tile
netlists and both levels' SPEF (``make check-clock-array check-flat``), and
the scan shift through the nine chains of the whole array
(``make check-scan-shift-array``).

The first flat sessions failed on parasitics: the netlist writer had dropped
the tie cells with the physical cells, and the check counted the 2,369 dummy
loads of the tile trees, whose outputs drive no net, as drivers without
parasitics. Both were mended in ``scripts/flat_timing.tcl``; the check now
prints the dummy loads and fails if its two counts disagree.

Clock insertion and skew at every register of the array, in ps:

============ ======== ===================== ===================== =====
run, corner  clock    insertion (a03)       insertion (a04)       limit
============ ======== ===================== ===================== =====
slow         clk      360.6 to 459.8, 99.2  359.1 to 459.5, 100.5 595, 100
slow         ring_clk 381.1 to 469.5, 88.4  380.4 to 468.3, 87.8  595, 100
typical      clk      279.1 to 361.5, 82.4  278.2 to 361.2, 83.0  595, 100
typical      ring_clk 291.7 to 370.8, 79.0  291.1 to 369.6, 78.5  595, 100
fast         clk      232.7 to 304.8, 72.0  232.1 to 304.5, 72.4  595, 100
fast         ring_clk 239.5 to 313.4, 73.9  239.0 to 312.3, 73.3  595, 100
============ ======== ===================== ===================== =====

The last figure of each cell is the skew. In run a04 the skew of ``clk`` at SS
is 0.5 ps over its limit, between a register of ``u_tile_7`` and an LMS
accumulator of ``u_tile_3``::

    FAIL skew array slow clk: 100.5 ps from u_tile_7/u_datapath.g_late_sum[0].rows[351]$_DFF_P_/CLK
    to u_tile_3/u_datapath.g_bank_row[3].g_bank[0].u_bank.g_lag[1].value[12]$_SDFF_PN0_/CLK, over 100 ps

It adds the spread of the tile pins (54 ps after routing) to the tile's own
47 ps, which the delay stages ahead of the clock gates (run t05) make.

Flat timing, worst slack in ps:

====== ====== ============ ============ ============ ============
mode   corner setup (a03)  hold (a03)   setup (a04)  hold (a04)
====== ====== ============ ============ ============ ============
func   slow   +5.6         +7.9         +5.6         +21.9
func   fast   +279.0       -21.6        +278.3       -5.6
shift  slow   +217.1       +3.2         +217.1       +17.0
shift  fast   +572.7       -24.4        +572.7       -8.4
====== ====== ============ ============ ============ ============

In run a04 the hold misses at FF are on samples into the S1 registers of
``u_tile_4`` and ``u_tile_5`` (TNS -62.8 ps in func, -213.4 ps in shift)::

    u_tile_4/u_datapath.sample_s1[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  295.03  289.45   -5.57 (VIOLATED)
    u_tile_5/u_datapath.valid_s1$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)    309.56  304.02   -5.54 (VIOLATED)

Sign-off on the tile's views passes these paths; flat timing adds the spread
of the clock inside the tile to that of its pins, which the views reduce to
one latency.

The scan shift of runs a03 and a04 passed on all nine chains of the whole array: each
``clk`` chain has 42 of the top's flops and 296 or 297 in each tile (3,594 or
3,606 flops), the ``ring_clk`` chain 69 and 89 (1,137 flops).
