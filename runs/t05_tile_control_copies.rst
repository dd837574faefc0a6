Tile with the control field copies, to detailed route
=====================================================

The RTL of commit ``fddb503`` adds a copy of the step field beside each of the
eight LMS shifters and a copy of the adapt bit beside each of the 16 banks
(48 flops), each loading ``ctl_in`` with the control register. The tile was
built from a clean folder with ``make tile-place``, ``make tile-grt`` and
``make tile-final``. The post-tree hook now puts a delay stage ahead of each
bank's clock gate (``flow/axc_tile/gate_balance.tcl``).

Synthesis gave 28,182 cells (2,466 flops, 16 clock gates), against 26,982 at
run t03. With ideal clocks the placed tile met setup at the slow corner for the
first time (+2.6 ps, against -32.1 ps at run t03): the worst path now starts at
a step copy instead of ``ctl_q`` and leaves it through one buffer instead of
four.

The gate balance added one BUFx4 ahead of 13 gates and two ahead of three,
which put each bank's registers within 13 ps of 25 ps after the ungated
registers' mean (246.0 ps at the slow corner, placement parasitics). After the
tree and the repair (1,133 hold buffers) setup had +0.6 ps and hold +9.8 ps.

Global routing had no overflow (M2 47.4%, M3 46.0%, M4 25.5%, M5 11.0%,
M6 6.5%, 192 mm). With its parasitics setup missed by 36.6 ps (TNS -3,282 ps).
The worst path is still the LMS update, now from a step copy::

    u_datapath.g_delta[3].g_lag[0].shift_copy[0] (clk at 232.4 ps)
    -> 22 cells, 890 ps -> ...g_bank[3].u_bank.g_lag[0].value[4] (clk at 215.2 ps)
    slack -36.55 (VIOLATED)

The gated registers are still clocked 17 ps before the launch at global route,
although they were balanced 25 ps late with placement parasitics, so the
difference between the two estimates of the clock wires is about 40 ps on
this branch.

Detailed routing took 58 minutes on 8 threads and ended with no violation.
The router's violations went from 8,970 after the first iteration to 1,197,
734 and then 0 (305,403 vias).

.. image:: t05_tile_routed.png

With the extracted parasitics (``6_final.spef``, read for each corner) the
routed tile misses setup at the slow corner by 14.1 ps (TNS -218.6 ps), all on
the LMS accumulators' update path, and holds +7.3 ps at the fast corner::

    u_datapath.g_bank_row[3].g_bank[3].u_bank.g_lag[1].value[0]/D   1141.87  1155.93  -14.06 (VIOLATED)
    u_datapath.g_bank_row[0].g_bank[3].u_bank.g_lag[1].value[6]/D   1140.72  1154.25  -13.53 (VIOLATED)

The floorplan script sized the core at 67.392 x 92.880 um (6,259.4 um2) for
3,623.1 um2 of cells after scan (57.88%), in a die of 69.120 x 95.040 um
(6,569.2 um2). Setup came out
22 ps better than at global route. Cells: 29,098, of which
LVT 17.7%, RVT 71.9% and SLVT 10.4% (8.7% of the cell area).

A timing ECO on the routed database was tried as a hook of the finish step:
extraction, ``repair_timing`` for setup and hold with placed cells locked (55
cells added or resized, 33 of them hold buffers), then
``global_route -start_incremental``/``-end_incremental`` and
``detailed_route`` after the wires of the 129 touched nets were removed. The
detailed router then took every net again with fresh guides while the old
wires stayed, and its first iteration ended with 868,740 violations against
8,970 in the flow's own routing::

    [INFO DRT-0157] Number of guides:     264088
        Completing 100% with 868740 violations.

The run was stopped and the hook taken out. An ECO that routes only the
touched nets is still to be written.

A whole ``signoff run signoff/axc_tile.toml`` on this routed tile passed every
check but slack (26 passed), which failed as the flow had read it::

    FAIL  slack        35 of 36 items passed, 247 s
        fail setup/func/SS: -0.014061 ns (at least 0), u_datapath.g_delta[3].g_lag[1].operand[4]$_SDFF_PN0_/QN
        to u_datapath.g_bank_row[3].g_bank[3].u_bank.g_lag[1].value[0]$_SDFF_PN0_/D; 34 of 4938 endpoints miss,
        by 0.2186 ns in all

The finish step then got an ECO by threshold voltage alone
(``flow/axc_tile/vt_eco.tcl``): cells on every path with less than 5 ps of
setup go from LVT or RVT to the SLVT cell of the same footprint, which leaves
the routing as it is::

    vt eco: before, setup -14.1 ps (total -218.6 ps), hold 7.3 ps
    vt eco: round 0, 94 cells to SLVT, setup -10.1 ps (total -21.1 ps), hold 7.3 ps
    vt eco: round 3, 6 cells to SLVT, setup 5.6 ps (total 0.0 ps), hold 7.3 ps
    vt eco: 108 cells to SLVT in all

SLVT rose from 10.4% to 10.7% of the cells. The first version of the hook
extracted the parasitics in the flow's own session, and ``extract_parasitics``
dropped the router's patches from the database that it then wrote: sign-off's
routing check found 10,758 min-area and corner-spacing markers (``Min_Area/M2:
7188`` and others). The extraction now runs in a session of its own, and the
whole sign-off of the tile after the ECO gave::

    SIGNOFF PASS axc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with +5.6 ps of setup at SS, +7.3 ps of hold at FF, 0.35% of IR drop, 15.4 mW
on the workload and no DRC marker outside the classes that stock blocks break.

======================== ============= ============= ============= =============
stage                    setup WNS     TNS           hold WNS      overflow/DRC
======================== ============= ============= ============= =============
placed, ideal clocks     +2.6          0             -0.3          0
after the tree, repair   +0.6          0             +9.8          -
global route             -36.6         -3,282        +8.1          0
routed, extracted        -14.1         -218.6        +7.3          0 violations
threshold ECO            +5.6          0             +7.3          0 violations
======================== ============= ============= ============= =============
