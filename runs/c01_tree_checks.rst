Clock and view checks on the tile's tree stage
==============================================

The project's clock check (``make check-clock-tile``) and view check
(``make check-views``) were run on the tile's clock-tree database of run t04
(``4_cts``, estimated parasitics with clock wires on M5), with views written
from the same stage by ``flow/common/abstract.tcl``. Flat timing of the array
could not run, because neither level is routed.

The clock check passed at every corner. Latency at the register clock pins
from the tile's pins, clock gates left out:

======== ======== ========== ======== ======== ======== ======
corner   clock    registers  min      max      mean     skew
======== ======== ========== ======== ======== ======== ======
slow     clk      2327       164.5    183.8    175.0    19.3
slow     ring_clk 91         77.5     89.8     81.5     12.4
typical  clk      2327       124.8    139.6    132.5    14.8
typical  ring_clk 91         60.1     71.4     63.9     11.4
fast     clk      2327       102.0    114.5    108.2    12.5
fast     ring_clk 91         50.3     61.1     54.2     10.8
======== ======== ========== ======== ======== ======== ======

These figures lie about 30 ps below those printed by the post-tree hook of
run t04 (195.5 to 214.5 ps for ``clk`` at slow). The two sessions estimate the
clock wires differently; the difference was not traced further, and both lie
under the 350 ps limit.

The view check failed. Setup and hold arcs of the views lie within 7 ps of
the tile, but every register-to-output arc is more pessimistic in the view, by
up to 30.7 ps at SS (``ctl_out[92]``), 20.6 ps at TT and 14.5 ps at FF, and
every corner also fails for the missing SPEF of an unrouted stage::

    slow     setup -6.6 ps   hold +6.3 ps   outputs +30.7 ps   340 arcs failing
    typical  setup -4.3 ps   hold +3.9 ps   outputs +20.6 ps   263 arcs failing
    fast     setup -2.7 ps   hold +2.6 ps   outputs +14.5 ps   13 arcs failing

A model written by ``write_timing_model`` under the check's own constraints
matched ``dec_valid`` within 1 ps, while the project's view put it 14 ps later,
so the excess comes from how ``abstract.tcl`` prepares the session (the SDC it
reads before writing), not from the check. That is the next thing to fix in
the views.

Each check refused its bad case for its own reason: a clock pin moved behind
five buffers gave ``FAIL skew tile slow clk: 138.3 ps ... over 80 ps``, and a
view with ``dec_valid``'s clock-to-output raised by 20 ps moved that arc alone
by 20.0 ps.
