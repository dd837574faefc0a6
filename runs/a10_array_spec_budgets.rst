Array on the specification's hold budgets
=========================================

The array was built with ``make final-array`` on the tile of run t06 and its
views, which carry the tile's own variation in their check arcs (run c04). The
flow SDC is back on the specification's budgets: the samples and events have a
minimum input delay of 0, where runs a05 to a09 repaired them 30 ps and 20 ps
beyond it. The one flow hold margin is ``HOLD_SLACK_MARGIN`` (10 ps) on every
endpoint. The outline is the frozen one.

After the tree and its repair the flow read +31.1 ps of setup at SS and
+10.2 ps of hold at FF. The repair after the tree added 196 hold buffers,
against 1,267 in run a09, most of which had served the samples' wider budget.

The threshold ECO on flat timing of the routed array (the top with the twelve
routed tiles and both levels' parasitics) had nearly nothing to do::

    eco before func fast: setup WNS 279.0 ps TNS 0.0 ps, hold WNS 5.8 ps TNS 0.0 ps
    eco hold func fast: 0 swaps in all
    eco before shift fast: setup WNS 608.1 ps TNS 0.0 ps, hold WNS 3.0 ps TNS 0.0 ps
    eco hold round 0: 1 paths under 3 ps, 1 cells slower, 0 paths with none left
    eco after shift fast: setup WNS 608.1 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps

No net was over 310 ps of slew and no clock leaf was moved (``clk`` skew
60.9 ps, ``ring_clk`` 58.2 ps at SS).

The flow's final report and sign-off now read the same hold within 0.5 ps,
since both time the samples against the specification's budget:

======================== ================= =================
figure                   run a09           run a10
======================== ================= =================
flow final, setup SS     +130.0 ps         +118.4 ps
flow final, hold FF      +3.4 ps           +7.7 ps
sign-off, setup SS       +135.2 ps         +149.6 ps
sign-off, hold FF        +10.8 ps          +7.2 ps
flat, hold FF (func)     +7.9 ps           +6.4 ps
flat, hold FF (shift)    +8.3 ps           +3.6 ps
hold buffers             1,267             196
======================== ================= =================

Sign-off's figures come from ``signoff run --only slack,clocks,electrical``
on this database, which passed all three groups, and the flat figures from
``make -k signoff-checks`` on it, in which every project check and every bad
case passed. The flow's setup figure times
the shift paths at the ``clk`` period, because ``scan_en`` is left free in the
flow SDC, so it lies below sign-off's.
