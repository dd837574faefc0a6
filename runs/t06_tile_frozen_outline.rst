Tile on its frozen outline, scan flops sized
============================================

The tile was built from a clean folder with ``make tile-views`` on the RTL of
commit ``fddb503``, with three changes to the flow: the floorplan takes the
frozen outline as fixed figures, synthesis alone keeps the scan flops in the
don't-use list, and the views carry the tile's variation (run c04). Synthesis
gave the same netlist as run s01 (3,623.1 um2 with the flops counted as
``SDFHx1``), and the floorplan reported::

    floorplan: frozen core 67.392 x 92.880 um (6259.37 um2), aspect 1.378, utilization 57.88%
    floorplan: frozen die 69.120 x 95.040 um

Repair after the swap sized 62 of the 2,462 scan flops (38 to ``SDFHx2``, 18
to ``SDFHx3`` and 6 to ``SDFHx4``), the same count after the tree and in the
final database. Global
routing had no overflow (30.1% of the resources used, 192 mm) and detailed
routing ended with no violation. The threshold ECO moved 92 cells to SLVT
(10.7% of the cells).

Sign-off's slack group on the routed tile (``signoff run --only
slack,clocks,electrical``) gave the same margins as before. The worst setup
path is in the decision loop in both runs, not at a scan flop, so sizing the
scan flops left it where it was:

=================== ============================ ============================
                    run s01 (scan flops barred)  run t06 (scan flops sized)
=================== ============================ ============================
setup, SS           +5.6 ps                      +5.5 ps
hold, FF            +7.3 ps                      +6.8 ps
worst setup path    ``rows_s3[111]`` to          ``loop_select[0]`` to
                    ``g_early_noise[1].g_lag[1]`` ``rows_s3[89]``, 21 cells,
                    ``.operand[3]``, 29 cells,   arrival 1,129.1 ps
                    arrival 1,111.8 ps
next                LMS update, from a step      LMS update,
                    copy to a bank accumulator   ``g_delta[3].g_lag[0]``
                                                 ``.shift_copy[2]`` to
                                                 ``g_bank[3]...value[3]``,
                                                 +6.1 ps
=================== ============================ ============================

The LMS update, which was the worst path at global route in run t05 (22
cells, 890 ps), is now 0.6 ps behind the decision loop after the ECO. No RTL
change was needed.

The views of this run are committed under ``views/axc_tile`` and checked by
sign-off's ``rebuilt`` group on every later run. Their check arcs moved by at
most 24.5 ps (SS, ``ring_in[16]`` setup), and the earliest clock-to-output arcs
lie up to 21.0 ps before the latest (SS, ``scan_out[5]``). The views check
passed at every corner with and without the derates, the worst hold error
being +3.4 to +7.0 ps at SS and -0.0 to +1.5 ps on the outputs' earliest path.
