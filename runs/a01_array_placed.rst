Array placement with the placed tile's views
============================================

The array was taken through placement (``make place-array``) with the views
that ``make tile-abstract`` wrote from the placed two-lag tile of run t03
(LEF and Liberty at the slow and fast corners, ideal clocks). The array
floorplan script read the tile's size from the LEF::

    axc_tile 66.960 x 95.040 um, pitch 75.168 um, channel 8.208 um
    die 0.000 0.000 936.144 111.240
    core 0.432 0.540 935.712 110.700

.. image:: a01_array_placed.png

The twelve tiles stand in one row at the same y and orientation, 8.208 um
apart. The top's logic sits in fences by the ports it serves: the ring master
and control-bus source at the west end, and each port's training-event
registers and sequencer under its tile in the south strip. An earlier run at
three lags without the fences left the training registers and sequencers at
the west end and missed setup by 534 ps; with them it missed by 58 ps.

Setup in ``func`` at the slow corner missed by 64.6 ps on one endpoint (TNS
-64.6 ps). The path runs from the sequencer of port 9, under tile 9, to the
control-bus source register beside tile 0, about 700 um, through a chain of
six BUFx3 repeaters placed by the timing-driven placer::

    u_seq_9.step[2]  ->  ctl_source[74]    arrival 1011.8 ps, required 947.2 ps

The flow repairs no setup before the clock tree. On the three-lag placement
the same kind of path closed to +0.2 ps under ``repair_timing -setup`` by
resizing alone, in a scratch session. Shift mode met setup, and hold at the
slow corner had +35.6 ps.

Not run: clock trees, post-tree repair, routing, fast-corner reports and any
sign-off group but the early one.
