Tile views with the tile's variation
====================================

The views check was run on the routed tile of run s01 with the specification's
derates applied both to the extracted tile and to the top that instantiates
the view, and then extended to the earliest path of every output. Both showed
that the views as written (by ``write_timing_model`` alone) are optimistic.

With the derates on, the old views read setup up to 31.3 ps and hold up to
12.1 ps better than the tile at SS, on 338 of 1,008 arcs::

    views slow setup: worst error -31.3 ps at scan_en clk
    views slow hold: worst error -12.1 ps at scan_in[3] clk
    VIEWS FAIL: 338 arcs or inputs of axc_tile_slow.lib, 1008 compared

The model writer sets the derates aside, and a top's derates scale the view's
delay arcs but not its setup and hold arcs, which lump the tile's clock tree
with its data path. The loss of slack in the tile when the derates are applied
was between 7.0 and 25.8 ps on setup and between 7.1 and 16.9 ps on hold at
SS, so no single table serves timing with and without derates within 10 ps.
The view for the specification's derates now has each check arc moved by that
loss, per input, capture clock, check and data edge, and the nominal view
keeps the writer's arcs for timing without derates.

The earliest path of each output was not compared before. The writer gives
each output one clock-to-output arc, from the latest path, which a top takes
for the earliest too. Without derates the earliest path of the same register
was up to 21.8 ps shorter at SS, from the smaller slews that the early
analysis propagates (for example ``scan_out[4]``: 199.5 ps against 210.3 ps at
FF). Each output now has a second arc for its earliest path. OpenSTA merged a
second arc of the same pin, clock and kind into the first until it carried a
condition of its own, so it carries an SDF condition.

Worst errors of the views against the tile, in ps (positive when the view is
more pessimistic), with the views rewritten by ``flow/common/abstract.tcl``:

======= ======= ============== ============== ============== ==============
corner  derates setup          hold           output latest  output earliest
======= ======= ============== ============== ============== ==============
slow    on      -7.8 to -4.1   +3.6 to +6.6   -1.6 to -0.2   +0.0 to +1.4
slow    off     -7.4 to -3.9   +3.8 to +7.0   -1.5 to -0.2   +0.0 to +1.5
typical on      -5.2 to -2.5   +2.4 to +4.2   -1.5 to -0.2   +0.1 to +1.3
typical off     -5.0 to -2.3   +2.2 to +4.4   -1.4 to -0.2   +0.1 to +1.3
fast    on      -3.2 to -1.5   +1.5 to +2.7   -1.4 to -0.2   +0.1 to +1.3
fast    off     -3.0 to -1.4   +1.6 to +2.9   -1.3 to -0.1   +0.1 to +1.4
======= ======= ============== ============== ============== ==============

Before the second arc the earliest outputs were -19.7 ps (SS), -13.3 ps (TT)
and -10.5 ps (FF) off, optimistic on every output. All 1,348 arcs now lie
within 10 ps at each corner with and without the derates, and no hold arc is
optimistic. The views check now fails a view more than 1 ps optimistic on
hold. Its bad cases (``make test-check-views``) were refused: a clock-to-output
arc 20 ps late, and a hold arc 8 ps short, which stays within 10 ps and fails
only as optimistic on hold::

    FAIL hold fast_derate_on hold smp_data[0] clk: view 5.9 ps more optimistic than the tile, over 1.0 ps

The array's compensation for the old views (samples and events repaired 30 ps
and 20 ps beyond their hold budget) was taken out of its flow SDC.
