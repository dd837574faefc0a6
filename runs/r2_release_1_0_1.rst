Release 1.0.1
=============

Release 1.0.1 is commit ``7724395``. It changes no layout: it hands off
release 1.0's tile and array with SDCs that load without this machine's
sign-off tool, one SPEF a level, a manifest that names a clean commit and a
load check in plain OpenSTA. A fresh clone of the commit, with an empty
``build/``, an empty ``HOME`` and nothing else in its environment but the
tools' paths, was built and signed off on this machine at the flow's pinned
thread counts, by one script that ran the two steps below one after the
other:

================================================ ============================ ===========
step                                             result                       time (UTC)
================================================ ============================ ===========
``make signoff SIGNOFF_RELEASE=--release``       both levels to GDS, SIGNOFF  from 12:23
                                                 PASS at both under the
                                                 release bars, project
                                                 checks below
``make handoff HANDOFF_RUN=r2``                  not yet run                  -
================================================ ============================ ===========

The clone's ``git status`` was empty while the run went on: nothing was
recorded and nothing was written outside ``build/``. Other runs shared the machine
during the first four hours (a CI run on another clone for 43 minutes, and
release 1.1's ECO stage on a copy of this run's tile), which lengthened the
flow but does not change its results at pinned thread counts.

The verdicts of the release runs, each of which also compared its figures
with the record of run r1 (``record``) and the locked limits (``lock``)::

    SIGNOFF PASS axc_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS axc_array: 31 passed; not applicable: frozen, antenna, rebuilt

The DEF and GDS of both levels and the tile's views equal release 1.0's by
content checksum
(``scripts/content_sum.py`` against ``runs/r1_checksums.txt``), and the
sign-off figures equal release 1.0's: tile setup +5.5 ps at SS and hold +6.8 ps
at FF, array +136.3 ps and +2.1 ps, static IR drop 0.29% and 1.54% of
``VDD``.

Project checks of the run
-------------------------

Every project check of ``make -k signoff-checks`` passed, and each refused
its bad cases, in the same run:

- four-state reset simulation (``RESET-X PASS``);
- scan shift through the nine chains of the tile and of the whole array
  (chains of 3,594, 3,606 and 1,137 flops), and the array's two bad cases
  (``scan_cut_array_chain``, ``scan_swap_array_tiles``);
- SLVT share, 10.70% of the tile's 29,086 cells;
- floorplan, frozen outlines and pin alignment (283 chained pairs), and the
  array's outline bad case;
- clock insertion and skew of the tile and of the flat array at SS, TT and
  FF, and the delay-chain bad cases of both;
- flat timing of the array: ``func`` +5.5 ps setup at SS and +4.8 ps hold at
  FF, ``shift`` +265.7 ps and +2.0 ps;
- the tile's views at SS, TT and FF with and without the derates (1,348 arcs
  each, within 10 ps, no hold arc over 1 ps optimistic), and its two bad
  views;
- the array's views against flat timing of the top and its twelve tiles
  (``make check-views-array``) at SS, TT and FF with and without the derates,
  3,276 arcs each within 10 ps and no hold arc over 1 ps optimistic.

Not finished when this record was written: the array views' bad case on the
release array (``make test-check-views-array``, whose late ``dec_valid[0]``
view had been written), and then the hand-off.

Hand-off
--------

Not yet built in this run.
