Views with check arcs against the input slew
============================================

Run c05 found the array's own views up to 29.8 ps optimistic on setup at the
tile pins that see a large slew, because the tile's views gave every setup and
hold arc at no input slew. ``flow/common/view_procs.tcl`` now writes each check
arc as a table against the constrained pin's transition (0, 15, 30, 60, 120,
200 and 320 ps). Each point is the model's value moved by the slack that the
boundary path loses from no slew without the derates to that slew, without the
derates for the nominal set and with them for the derated set. The tile's
views were rebuilt from the routed tile of run t06 and the array's from the
routed array of run a10 (the same layouts as run s02).

First try, no guard
-------------------

With tables alone the tile's views check failed at every corner on hold, by
1.0 to 1.8 ps, all on inputs with long wires (``ring_in[4]``, ``host_in[15]``).
Setup errors were within 1.2 ps. A denser table (12 points) changed nothing,
so the tables were not the cause. With a ``BUFx4_ASAP7_75t_R`` on
``ring_in[4]`` at SS, the driver's delay was 11.9 ps into the view's lumped pin
capacitance and 13.6 ps into the tile's extracted wire. Hold arcs therefore
carry a guard.

Guard of 2 ps at both levels
----------------------------

The tile's views passed at every corner, and the array's views came within
5.4 ps on every arc, but were up to 2.5 ps optimistic on hold at SS on the host
bus (``make check-views-array`` on the array of run a10)::

    views slow_derate_on setup: error +0.0 ps (scan_in[0] clk) to +5.1 ps (host_in[95] clk)
    views slow_derate_on hold: error -2.5 ps (host_in[95] clk) to +1.6 ps (ring_in[0] ring_clk), optimistic at worst
    VIEWS FAIL: 538 arcs or inputs of axc_array_slow.lib, derates on, 3276 compared

The hold path of ``host_in[95]`` timed on the tile's views and timed flat
showed the second cause. The tile's views are written with no slew at
``clk``, while the array's tile driver delivers 17.8 ps to ``u_tile_0/clk`` at
SS. Flat, the tile's first clock buffer sees 28.1 ps and clocks the register
later. Before any guard, the array on the views was 4.7 ps optimistic on hold
there. The tile's hold arcs now carry 5 ps, the array's 2 ps.

Errors in ps (positive when the view is more pessimistic), arcs out of the
limits, and the verdict:

======= ======= ======= ================ =============== ============== ========
level   guard   corner  setup            hold            earliest out   failed
======= ======= ======= ================ =============== ============== ========
tile    0       SS on   -0.0 to +1.2     -1.7 to -0.4    -0.0 to +1.5   10
tile    2       SS on   -0.0 to +1.2     +0.3 to +1.6    -0.0 to +1.5   0
tile    5       SS on   -0.0 to +1.2     +3.3 to +4.6    -0.0 to +1.5   0
tile    5       FF off  -0.1 to +1.0     +3.7 to +4.9    +0.1 to +1.4   0
array   2       SS on   +0.0 to +5.1     -2.5 to +1.6    +0.1 to +4.7   538
array   2       SS off  +0.0 to +5.2     -2.4 to +1.6    +0.1 to +4.9   461
array   2       TT on   -0.1 to +3.3     -0.2 to +1.6    +0.2 to +3.0   0
array   2       FF on   -0.0 to +2.2     +1.0 to +2.5    +0.2 to +2.3   0
array   5       SS on   +0.0 to +5.1     +0.5 to +2.2    +0.1 to +4.7   0
array   5       SS off  +0.0 to +5.2     +0.5 to +2.4    +0.1 to +4.9   0
array   5       TT on   -0.1 to +3.3     +0.8 to +4.6    +0.2 to +3.0   0
array   5       TT off  -0.1 to +3.1     +0.8 to +4.7    +0.2 to +3.2   0
array   5       FF on   -0.0 to +2.2     +1.0 to +5.5    +0.2 to +2.3   0
array   5       FF off  -0.0 to +2.2     +1.0 to +5.5    +0.2 to +2.4   0
======= ======= ======= ================ =============== ============== ========

The guard column is that of the tile's views; the array's own views carry
2 ps throughout. The latest clock-to-output arcs of the array's views came
within -5.4 to -0.2 ps at SS (``dec_soft[320]``), since the views also leave
the clock pins' slew out of those arcs.

With the 5 ps guard in the tile's views, ``make check-views-array`` passed on
all 3,276 arcs at every corner with and without the derates, and no hold arc
was optimistic. It took 27 minutes with the three corners' views and then the
six sessions side by side. The tile's bad views (a clock-to-output arc 20 ps
late, a hold arc 8 ps short) were refused as before. The release run r1
rebuilds the array on the new tile views and checks both levels again.
