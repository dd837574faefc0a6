Array with paired M9 straps, flow hold budget on the samples, slew margin
=======================================================================

Run a03's misses were taken up in one rebuild of the array from its
floorplan's power grid onward, on a copy of the a03 folder
(``make final-array`` with the committed flow), which then replaced it:

- M9 straps of each rail in bundles and M8 at twice the density
  (``flow/axc_array/pdn.tcl``). Three straps a bundle were asked for;
  pdngen built the two outer ones, 6.4 um apart, and not the middle one, so
  the script now asks for the pair. The bump map was written again from this
  floorplan (``make array-power-sources UPDATE=1``): 38 straps a rail.
- Samples and training events repaired 20 ps beyond their hold budget in the
  flow SDC alone. The post-tree repair put in 924 hold buffers against 347.
  A margin of 40 ps on every path had been tried first and stopped on the
  repair's buffer limit (RSZ-0060 after 1,332 buffers, 1,010 endpoints).
- A slew margin of 20% in the flow's repair (``SLEW_MARGIN``).

After the tree setup had +38.0 ps and hold +10.0 ps, and global routing
(120 mm, no overflow) +1.9 ps of setup. Detailed routing took 33 minutes on
8 threads, from 778 violations to none. The flow's final report read hold at
the fast corner 23.0 ps short (TNS -2,264.6 ps), worse than run a03's 17.7 ps.

.. image:: a04_array_routed.png

Sign-off read it differently. A first run of ``ir``, ``electrical``,
``slack`` and ``equiv`` on the copy, with the new bump map::

    PASS  equiv        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.003506 ns (at least 0), slot_stage[80]$_SDFF_PN0_/QN to
        u_seq_5.timer[0]$_SDFFE_PP0P_/SI; 5 of 4760 endpoints miss, by 0.006971 ns in all
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst place3086/A 0.3637 ns (at most 0.32)

The hold misses on the samples into the tiles are gone in sign-off; five
scan-input paths between the top's flops miss by up to 3.5 ps, and one pin
of a repair buffer chain is 14% over the slew limit at SS.

The whole ``signoff run signoff/axc_array.toml`` on this array, with the two
misses listed in ``signoff/pending``, ended open::

    PASS  drc          3 of 3 items passed, 2450 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN axc_array (not signed off): 27 passed; open: slack, electrical

IR drop fell from 2.99% to 1.54% (10.8 mV), setup at SS has +131.9 ps, and
DRC, LVS and the level check against the tile's own run pass. The figures are
in ``runs/signoff.csv``. Both open misses could be taken up on the routed
database without new wires, by threshold swaps as on the tile: slower cells on
the five scan-input paths and a faster driver ahead of ``place3086``; that ECO
is not written yet.

======================== ============== ========= ============ ========
stage                    setup WNS      TNS       hold WNS     IR drop
======================== ============== ========= ============ ========
a03, sign-off            +132.0         0         -11.5        2.99%
a04, sign-off            +131.9         0         -3.5         1.54%
======================== ============== ========= ============ ========
