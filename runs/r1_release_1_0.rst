Release 1.0
===========

Release 1.0 is commit ``0f4ed3f``. A fresh clone of it, with an empty
``build/`` and an empty ``HOME``, was built and signed off on this machine at
the flow's pinned thread counts:

==================================================================== ============================ =======
step                                                                 result                       minutes
==================================================================== ============================ =======
``make signoff SIGNOFF_RECORD=--record SIGNOFF_RELEASE=--release``   both levels to GDS, every    180
                                                                     project check passed, the
                                                                     sign-off step refused
``make signoff-levels SIGNOFF_RECORD=--record``                      SIGNOFF PASS, both levels    48
``make signoff-levels SIGNOFF_RELEASE=--release``                    SIGNOFF PASS, both levels,   41
                                                                     release bars
``make handoff HANDOFF_RUN=r1``                                      28 files and the manifest    0.1
==================================================================== ============================ =======

``make signoff`` ran in one piece from 23:21 to 02:21 UTC. Its sign-off step
stopped at its first ``signoff run``, because the tool refuses ``--record``
and ``--release`` in one run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make -k`` carried on, and every project check passed with its bad cases.
The levels were then signed off from the same build, first with ``--record``
(which wrote ``runs/signoff.csv``), then with ``--release``. The recording
runs began while the last checks (the array's views) were still running; the
release runs began after they had ended. The sign-off make file now runs the
two passes itself (commit ``ad20576``). ``make handoff`` ran after the release
runs, so that the hand-off holds their parasitics. A hand-off that the run's
script had built while the recording runs went on was replaced by it.

The verdicts::

    SIGNOFF PASS axc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
    SIGNOFF PASS axc_array: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS axc_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS axc_array: 31 passed; not applicable: frozen, antenna, rebuilt

The last two are the release runs, whose ``record`` check compared their
figures with those just recorded. The manifest names commit ``0f4ed3f`` as
dirty, because the recording runs had written ``runs/signoff.csv`` in the
clone.

The tile came out identical to runs t06 and s02 (the same ``6_final.def``),
and so did its views to the committed ones (``rebuilt``, 7 of 7). The array
was rebuilt on the tile's new views (slew tables, hold guard, run c06) and
differs from run s02.

Project checks of the run
-------------------------

- four-state reset simulation, and the scan shift through the nine chains of
  the tile and of the whole array, with the array's two bad cases;
- SLVT share, 10.70% of the tile's cells;
- floorplan, frozen outlines and pin alignment (283 pairs), and the array's
  outline bad case;
- clock insertion and skew of the tile and of the flat array at SS, TT and FF,
  and both delay-chain bad cases;
- flat timing of the array in ``func`` and ``shift`` at SS and FF;
- the tile's views (1,348 arcs) and the array's views (3,276 arcs) at SS, TT
  and FF with and without the derates, and the tile's two bad views.

======================================= ============== ==============
figure                                  run s02        run r1
======================================= ============== ==============
tile setup, SS (sign-off)               +5.5 ps        +5.5 ps
tile hold, FF (sign-off)                +6.8 ps        +6.8 ps
array setup, SS (sign-off)              +149.6 ps      +136.3 ps
array hold, FF (sign-off)               +7.2 ps        +2.1 ps
array flat setup, SS (``func``)         +5.5 ps        +5.5 ps
array flat hold, FF (func, shift)       +6.4, +3.6 ps  +4.8, +2.0 ps
array flat ``clk`` skew, SS             60.9 ps        67.5 ps
array flat ``ring_clk`` skew, SS        58.2 ps        56.4 ps
array flat insertion, SS (max)          420.3 ps       429.4 ps
tile IR drop, VDD                       0.28%          0.28%
array IR drop, VDD                      1.54%          1.54%
array power (workload, TT)              187.1 mW       187.1 mW
array views, SS setup error             up to -29.8    +0.0 to +5.9
array views, SS hold error              +2.9 to +21.6  -0.1 to +2.4
======================================= ============== ==============

The array's sign-off hold fell from +7.2 ps to +2.1 ps at FF because the
tile's hold arcs now carry 5 ps of guard; flat hold, which times the tiles'
own cells, is +4.8 ps. Its setup fell by 13.3 ps as the setup arcs now follow
the slew at the tile pins.

.. image:: r1_array_routed.png

Not part of the run: the test-command run of this commit (CI ran on commit
``ef253db``, which adds only documents and records to it), and the array
views' bad case (``make test-check-views-array``, last refused on the array
of run a09).
