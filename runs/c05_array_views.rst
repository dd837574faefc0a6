The array's own views against flat timing
=========================================

The array's LEF and Liberty views were written from the routed array of run
s02 by ``make array-views`` (one OpenROAD session a corner, the tile as a
macro with its views of the same corner, no driving cell), and checked by
``make check-views-array`` against flat timing of the top with the twelve
tile netlists and both levels' parasitics. The check is the tile's views check
run on the flat netlists in OpenSTA, with the same two comparisons (derated
views with the derates, nominal views without) and the same limits.

The views fail the 10 ps limit at SS on 263 of 3,276 arcs with the derates
and 269 without, all on ``host_in`` (261) and ``scan_en`` (2)::

    views slow_derate_on setup: error -29.2 ps (scan_en clk) to -5.2 ps (smp_valid[1] clk)
    views slow_derate_on hold: error +2.9 ps (smp_valid[1] clk) to +20.2 ps (host_in[44] clk), never optimistic
    views slow_derate_on output_hold: error +0.1 ps (ring_out[13] ring_clk) to +4.7 ps (dec_soft[320] clk), never optimistic
    VIEWS FAIL: 263 arcs or inputs of axc_array_slow.lib, derates on, 3276 compared

No arc is optimistic on hold. The cause lies in the tile's views, whose setup
and hold arcs are single values taken with no slew at the tile's pins. In the
array the tile pins see real slews (up to 220 ps on ``scan_en``, about 40 ps on
the host bus), which slow the tile's input buffers by up to 62 ps, and the
views do not follow. Split at FF on the array of run a09, the array's own
model added -2.3 to -1.4 ps on setup and +1.6 to +2.5 ps on hold, and the
tile's views the rest. The tile's own views check drives the tile pins with a
``BUFx4_ASAP7_75t_R`` and does not see it.

Errors at every corner, in ps (positive when the view is more pessimistic),
and the arcs over 10 ps out of 3,276:

======= ======= ================ =============== ============== =======
corner  derates setup            hold            earliest out   failed
======= ======= ================ =============== ============== =======
slow    on      -29.2 to -5.2    +2.9 to +20.2   +0.1 to +4.7   263
slow    off     -29.8 to -4.7    +3.4 to +21.6   +0.1 to +4.9   269
typical on      -28.8 to -3.3    +2.4 to +15.4   +0.2 to +3.0   190
typical off     -27.2 to -3.1    +2.7 to +16.5   +0.2 to +3.2   206
fast    on      -22.2 to -2.1    +1.8 to +11.3   +0.2 to +2.3   19
fast    off     -21.1 to -2.0    +2.0 to +12.0   +0.2 to +2.4   18
======= ======= ================ =============== ============== =======

The fix is tile views whose check arcs are tables of the input slew, checked
at the slews that the array delivers. It would change the committed tile
views, and is not made. The array's sign-off times the tiles by their views
and carries the same setup error at those pins (it has +149.6 ps of setup at
SS). Flat timing of the array, which ``make signoff`` checks, times the tiles'
own cells and passed (+5.5 ps of setup at SS, run s02). The check's bad
case (``make test-check-views-array``, a clock-to-output arc 20 ps late) was
refused on the array of run a09.
