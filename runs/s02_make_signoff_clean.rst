Clean make signoff on the frozen outlines
=========================================

``make signoff SIGNOFF_RECORD=--record`` was run in one piece on a fresh clone
of commit ``4a6afc3``, with an empty ``build/`` and an empty ``HOME``, at the
flow's pinned thread counts. It took 200 minutes, while other runs used
part of the machine for the first two hours. It built both levels to GDS, ran
the whole sign-off of each and then every project check (``make -k
signoff-checks``)::

    SIGNOFF PASS axc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
    SIGNOFF PASS axc_array: 30 passed; not applicable: frozen, antenna, rebuilt, record

The die-area goals of the frozen outlines passed at both levels, the
committed tile views passed ``rebuilt`` (7 of 7), the four project faults were
caught, and ``signoff/pending`` is empty. ``runs/signoff.csv`` was recorded by
this run.

Both levels came out identical to the stage-by-stage runs t06 and a10 (the
same ``6_final.def`` at each level, and the same tile views byte for byte), so
the records of those runs hold for this one. Run s01 reproduced runs t05 and
a04, whose figures stand in its column.

======================================= ============== ==============
figure                                  run s01        run s02
======================================= ============== ==============
tile setup, SS (sign-off)               +5.6 ps        +5.5 ps
tile hold, FF (sign-off)                +7.3 ps        +6.8 ps
array setup, SS (sign-off)              +131.9 ps      +149.6 ps
array hold, FF (sign-off)               -3.5 ps        +7.2 ps
array flat hold, FF (func, shift)       -5.6, -8.4 ps  +6.4, +3.6 ps
array flat ``clk`` skew, SS             100.5 ps       60.9 ps
array flat ``ring_clk`` skew, SS        87.8 ps        58.2 ps
tile IR drop, VDD                       0.35%          0.28%
array IR drop, VDD                      1.54%          1.54%
verdict, tile                           PASS (27)      PASS (29)
verdict, array                          OPEN           PASS (30)
======================================= ============== ==============

Every project check passed, and each refused its bad cases, in the one
``make -k signoff-checks`` of this run:

- four-state reset simulation (``RESET-X PASS``);
- scan shift through the nine chains of the tile and of the whole array, and
  the array's two bad cases (``scan_cut_array_chain``,
  ``scan_swap_array_tiles``), each model built in the same run;
- SLVT share, 10.70% of the tile's cells;
- floorplan, frozen outlines of both levels and pin alignment (283 pairs),
  and the array's outline bad case;
- clock insertion and skew of the tile and of the flat array at SS, TT and
  FF, and the delay-chain bad cases of both;
- flat timing of the array in ``func`` and ``shift`` at SS and FF;
- the tile's views at SS, TT and FF, with the derates (views with the tile's
  variation) and without (nominal views), 1,348 arcs each within 10 ps and no
  hold arc optimistic, and the two bad views (a late clock-to-output arc, a
  short hold arc).

Not part of this run: the array's own views and their check against flat
timing (``make check-views-array``), which fail on the tile pins that see a
large slew, and ``make handoff``.
