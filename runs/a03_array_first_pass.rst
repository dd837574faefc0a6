Array on the routed tile's views, first whole sign-off
======================================================

The array was built from a clean folder with ``make final-array`` on the
views of the routed tile of run t05 (``make tile-views``, written before the
tile's threshold ECO; run c02 shows them within 10 ps of the tile after it).
The slot stage of commit ``fddb503`` took the placed array from -64.6 ps (run
a01) to +174.0 ps with ideal clocks. The die came out at 962.064 x 111.240 um
(107,020 um2), wider than run a01's 936.144 um because the tile grew by its
control copies to 69.120 um.

After the trunks and the post-tree repair (347 hold buffers) setup had
+38.2 ps and hold +10.0 ps, and global routing (119 mm, no overflow) +2.4 ps of
setup. Detailed routing took 23 minutes on 8 threads, from 762 violations to
none. The merged GDS holds the tile after its ECO.

.. image:: a03_array_routed.png

The whole ``signoff run signoff/axc_array.toml`` passed lock, design, bench,
coverage, gatesim, size, structure, crossings, placement, macros, grid,
routing, power, lvs, parasitics, corners, clocks, constrained, exceptions and
sdc, and failed five checks::

    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.011525 ns (at least 0), smp_data[148] to u_tile_3/smp_data[4];
        49 of 4760 endpoints miss, by 0.2315 ns in all
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 7 pins over; worst _2576_/B 0.3546 ns (at most 0.32), _2054_/A 0.35 ns
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.9916 % (at most 2.2), 20.9 mV at u_tile_2 (224.64, 59.973)
        fail drop/VSS: 2.4093 % (at most 2.2), 16.9 mV at u_tile_1 (147.312, 59.589)
    FAIL  equiv        5 of 6 items passed
        fail macros: 9 of 4068 macro inputs differ from the synthesised netlist: u_tile_0/scan_in[0], ...
    FAIL  rtl          5 of 6 items passed
        fail macros: 9 of 4068 macro inputs differ from the RTL: u_tile_0/scan_in[0], ...

Causes read from the reports:

- Hold. The 49 misses are the samples into ``u_tile_3`` and ``u_tile_5`` and
  a few training events and sequencer scan inputs. With extracted parasitics
  the clock reached the tile pins 214.6 to 268.5 ps at SS, against 282.9 to
  327.4 ps estimated after the tree, and tiles 3 and 5 came latest. The
  post-tree repair had left these paths exactly at its 10 ps margin. A margin
  of 40 ps for every path was tried on a copy: it needed more than the
  repair's buffer limit (1,010 endpoints, RSZ-0060 after 1,332 buffers).
- Slew. Six of the seven pins hang on one BUFx5 net with 52 loads in the west
  region, the seventh on ``u_seq_2.step[1]``, and lie 2 to 11% over 320 ps
  once extracted.
- IR drop. The top's cells read 0.688 to 0.692 V and the tiles' pins 0.679 to
  0.683 V, with the bumps on single 1.6 um M9 straps. M9 has a sheet
  resistance near 0.4 ohm, so the strap from a bump row to the middle of the
  tiles carries most of the drop.
- Equivalence. The top's flops were stitched ahead of ``u_tile_0``'s scan
  inputs after synthesis, and the check compares the macro's inputs. The tile
  reads them only with ``scan_en`` high.

The fixes taken into the next run (a04): bundles of three M9 straps for each
rail and M8 at twice the density, a flow-only hold budget 20 ps beyond the
specification's on the samples and events, a slew margin of 20% in the
flow's repair, and ``u_tile_0/scan_in*`` held with ``scan_en`` in the
functional comparison (which passed alone on this database).

=============================== ============== ========= =============== ========
stage                           setup WNS      TNS       hold WNS        overflow
=============================== ============== ========= =============== ========
placed, ideal clocks            +174.0         0         +28.1 (SS)      -
after the trunks and repair     +38.2          0         +10.0           -
global route                    +2.4           0         -               0
routed, extracted (flow)        +91.7          0         -17.7           0
sign-off                        met            -         -11.5           0 DRC
=============================== ============== ========= =============== ========
