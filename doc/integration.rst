Viking-AXC integration notes
============================

Viking-AXC reaches the chip as the hard block ``axc_array``, 962.064 um by
111.240 um. It holds twelve copies of the logic-only tile ``axc_tile``
(69.120 um by 95.040 um) in one row, with the ring master, the twelve training
sequencers and the control-bus source around them. Tile ``u_tile_i`` serves
PHY port ``i``. Signals route on M2 to M6 inside a tile and up to M7 in the
array, and the array's supply pins are on M9. Timing closes at 1.0 GHz on
``clk`` and 200 MHz on ``ring_clk`` at the slow corner (SS, 0.63 V, 100 C) and
is checked at TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

The delivered tile and array are those of release 1.0 (run r1), built by
``make signoff`` in one piece on a clean checkout of commit ``0f4ed3f``, with
both levels signed off under the release bars and every project check passed.
The tile is identical to that of runs t06 and s02. Release 1.0.1 (commit
``7724395``, run r2) hands off the same layout, rebuilt from a clean checkout
with the same DEF, GDS and tile views by content checksum, with SDCs that
hold their port delays as numbers, one SPEF a level and a load check in plain
OpenSTA (section Hand-off files). Every figure below names
the run that produced it, as listed in the repository's run table (Runs).
Functions, registers and cycle timing are given in the Viking-AXC
specification and the Viking-AXC interface description and are not repeated
here.

Placing the tiles
-----------------

The twelve tiles stand in one row at the same y, all in orientation N (no
rotation or mirroring). Tile ``u_tile_i`` has its lower left corner at
x = 35.424 + 77.328 i um and y = 12.096 um in the array (run r1). The pitch
of 77.328 um is the tile width plus at least 8 um, rounded up to 0.432 um, and
leaves channels of 8.208 um. The channels carry no standard-cell rows and no
supply shapes on M1 to M6. Both outlines are frozen (Viking-AXC specification,
section Floorplan).

Every tile corner must lie on a grid of 0.432 um in x and 0.192 um in y,
counted from a die origin whose tracks are those of the ASAP7 platform (M4 and
M5 at an offset of 0.012 um and a pitch of 0.048 um, M6 at 0.016 um and
0.064 um). In x, 0.432 um is eight placement sites and nine M5 tracks. In y,
0.192 um is four M4 tracks and three M6 tracks. A tile placed off this grid
puts its pins off the tracks.

The chained buses (host bus, control bus, both rings and the scan chains) have
283 pin pairs. Each east pin lies exactly on the track and layer of its west
partner (283 pairs aligned, floorplan check of run r1), so the wire between
two neighbouring tiles is a straight 8.208 um run on one layer. Tile pins are
0.192 um long and 0.024 um wide on M4 and M5, 0.032 um wide on M6.

The tile's abstract obstructs M1 to M6 over the whole tile, so the chip may
route over a tile only on M7 and above.

Pin maps
--------

Tile pins, in tile coordinates (um) from its lower left corner, read from the
tile abstract of run s01. South pins sit at y 0, north pins at y 95.040, west
pins at x 0 and east pins at x 69.120. Positions are pin centres.

========= ========= ======================================== ==============================
edge      layer     pins                                     position
========= ========= ======================================== ==============================
south     M5        ``smp_data[23:0]``                       x 1.644 to 31.884
south     M5        ``rst_n``, ``clk``, ``ring_clk``,        x 33.324, 33.996, 34.332,
                    ``ring_rst_n``, ``scan_en``,             34.812, 35.292, 35.820
                    ``smp_valid``
south     M5        ``smp_data[47:24]``                      x 37.212 to 67.452
north     M5        pairs 0 and 1 (``dec_level[7:0]``,       x 1.596 to 33.420
                    ``dec_soft[19:0]``)
north     M5        ``dec_valid``                            x 34.572
north     M5        pairs 2 and 3 (``dec_level[15:8]``,      x 35.628 to 67.548
                    ``dec_soft[39:20]``)
west/east M4, M6    ``host_in`` / ``host_out`` [143:0]       y 79.504 to 94.224
west/east M4, M6    ``ctl_in`` / ``ctl_out`` [95:0]          y 57.296 to 78.588
west/east M4, M6    ``ring_in`` / ``ring_out`` [16:0]        y 53.484 to 57.036
west/east M6, M4    ``ring_ret_out`` / ``ring_ret_in``       y 49.680 to 53.264
                    [16:0]
west/east M4, M6    ``scan_in`` / ``scan_out`` [8:0]         y 47.628 to 49.404
supply    M6        ``VDD``, ``VSS``                         18 straps each, see Power
========= ========= ======================================== ==============================

In each chained band bit 0 is at the top. Even bits are on M4 and odd bits on
M6, except on the return ring, where even bits are on M6. On the north edge
each pair gives its four ``dec_level`` pins and then its ten ``dec_soft`` pins,
from west to east.

Array pins, in die coordinates (um), read from the array database of run a09.
Pins are 0.24 um long. A west or east pin faces the tile pin of the same
track and layer (its y is 12.096 um above the tile pin's), and a south or north
pin of a port lies at the x of the tile pin plus the tile origin. Budgets are
those of ``func``, counted from the mean clock arrival at the registers, with
a minimum delay of 0. Sign-off drives every input with ``BUFx4_ASAP7_75t_R``,
loads every output with 5 fF and holds every pin to a slew of 320 ps.

=================================== ========= ===================================== ===========
port                                edge      position                              budget
=================================== ========= ===================================== ===========
``smp_data``, ``smp_valid``         south M5  under tile ``p``                      in 400 ps
``trn_restart[p]``, ``trn_done[p]`` south M5  channel west of tile ``p``, tile x    in 500 ps
                                              less 1.428 and 0.948
``clk``, ``ring_clk``, ``rst_n``,   south M5  x 493.836, 494.796, 495.756, 496.716  see Clocks,
``scan_en``                                   (between ``u_tile_5`` and             Resets and
                                              ``u_tile_6``)                         Scan
``dec_level``, ``dec_soft``,        north M5  over tile ``p``                       out 400 ps
``dec_valid``
``host_in[143:0]``                  west      y 91.600 to 106.320, M4 and M6        in 550 ps
``host_out[143:0]``                 east      y 91.600 to 106.320, M4 and M6        out 500 ps
``ring_in[16:0]``                   west      y 65.580 to 69.132, facing            in 2250 ps
                                              ``u_tile_0.ring_in``
``ring_out[16:0]``                  west      y 61.776 to 65.360, facing            out 2250 ps
                                              ``u_tile_0.ring_ret_out``
``ring_rst_n``                      west M4   y 73.356                              see Resets
``scan_in[8:0]``                    west      y 59.724 to 61.500, M4 and M6         in 550 ps
``scan_out[8:0]``                   east      y 59.724 to 61.500, M4 and M6         out 500 ps
``VDD``, ``VSS``                    M9        38 straps each, see Power
=================================== ========= ===================================== ===========

The tile's own port budgets, which a chip that places the tiles itself must
meet, are given in the Viking-AXC specification, section Tile port budgets.

Clocks
------

Both clocks enter the array on M5 at the south edge, between ``u_tile_5`` and
``u_tile_6``. Each pin drives one ``BUFx12f_ASAP7_75t_L`` trunk root beside it.
The trunks run in the south strip to a ``BUFx24_ASAP7_75t_L`` leaf under
each tile's clock pin and to leaves for the top's flops. Inside a tile each
clock has its own tree from its pin on the south edge. ``ring_clk`` is
asynchronous to ``clk``. Because every port budget counts from the mean clock
arrival at the registers, the chip's tree is balanced against the mean
insertion and not the maximum.

Insertion from the array pins to every register of the flat array, with the
twelve routed tiles and the extracted parasitics of both levels (run r1),
in ps. The limits are 595 ps of insertion and 100 ps of skew.

====== ===================== ====== ====== ===================== ====== ======
corner ``clk`` min to max    mean   skew   ``ring_clk`` min to   mean   skew
                                           max
====== ===================== ====== ====== ===================== ====== ======
SS     358.3 to 425.8        380.0  67.5   373.0 to 429.4        399.0  56.4
TT     276.1 to 330.5        294.6  54.4   290.2 to 335.9        308.8  45.7
FF     229.3 to 275.7        246.0  46.4   241.6 to 281.5        256.8  39.9
====== ===================== ====== ====== ===================== ====== ======

Insertion from the tile pins to the tile's registers, clock gates left out, on
the routed tile with its extracted parasitics, in ps (run r1). The limits are
350 ps and 80 ps.

====== ===================== ====== ====== ===================== ====== ======
corner ``clk`` min to max    mean   skew   ``ring_clk`` min to   mean   skew
                                           max
====== ===================== ====== ====== ===================== ====== ======
SS     166.1 to 212.8        177.7  46.7   75.3 to 88.9          79.2   13.6
TT     125.8 to 160.8        134.6  35.0   58.5 to 71.0          62.3   12.5
FF     102.5 to 130.7        110.0  28.2   49.4 to 61.2          53.1   11.8
====== ===================== ====== ====== ===================== ====== ======

The ``clk`` skew inside the tile is intended. Delay stages ahead of the LMS
banks' clock gates put those registers about 25 ps after the mean of the
ungated ones, and they make the maximum column.

Each tile's ``clk`` and ``ring_clk`` pin is reached from the array pins at the
times below, in ps, without derates, on the routed array with its extracted
parasitics and each corner's tile view (``make array-clock-pins``, run r1).
The tile's registers follow by the tile's own insertion given above.

====== ====== ====== ====== ====== ====== ======
tile   ``clk``                ``ring_clk``
------ -------------------- --------------------
\      SS     TT     FF     SS     TT     FF
====== ====== ====== ====== ====== ====== ======
0      199.7  159.4  136.4  332.7  258.6  215.1
1      191.4  150.7  127.8  321.4  247.1  204.1
2      203.4  162.9  139.7  337.2  262.8  218.9
3      208.8  167.4  143.6  322.0  249.3  206.9
4      193.3  151.8  128.5  314.7  242.4  200.3
5      205.6  164.4  140.8  323.2  250.5  208.0
6      201.4  161.1  138.0  315.7  243.6  201.5
7      190.7  150.1  127.2  306.2  234.5  192.9
8      201.8  161.5  138.4  313.9  241.9  199.9
9      198.4  158.6  135.6  313.5  241.7  199.8
10     188.6  148.4  125.7  306.1  234.6  193.0
11     197.7  157.9  134.9  312.0  240.3  198.6
====== ====== ====== ====== ====== ====== ======

The tile's ``clk`` pin loads its driver with 8.82, 9.00 and 9.28 fF and its
``ring_clk`` pin with 5.87, 5.96 and 6.10 fF at SS, TT and FF (views of run
s01; not read again).

Power
-----

The tile has M1 and M2 rails under its rows, and M5 straps of 0.120 um and M6
straps of 0.288 um, each in VDD and VSS pairs at a 5.4 um pitch. The M6 straps
are the tile's supply pins, 18 horizontal straps a net from x 0.864 to
68.256 um. The lowest VSS strap is centred at y 1.593 um and the lowest VDD
strap at 1.977 um. The array joins them to its M7 straps through M6 to M7 vias
at a cut pitch of 0.078 um.

===== ============ ============ ============ ===============================================
layer width (um)   spacing (um) pitch (um)   extent in the array
===== ============ ============ ============ ===============================================
M1,   0.018        rails        0.54         rows of the top's cells
M2
M5    0.120        0.072        5.4          rows of the top's cells
M6    0.288        0.096        5.4          rows of the top's cells, one pair in the north
                                             strip
M7    0.544        0.320        10.8         whole array, over tiles and channels
M8    1.6          1.6          10.8         whole array
M9    1.6          6.4 in a     50 a net     VSS pairs centred at x 24.2 + 50 k, VDD pairs
                   pair                      at 49.2 + 50 k (k = 0 to 18), 38 straps a net
                                             from y 0.531 to 110.709, the supply pins
===== ============ ============ ============ ===============================================

The IR analysis assumed a bump of each rail every 50 um in each direction. A
bump stands on every M9 pair, in rows at y 30 um and 80 um, so VDD and VSS
bumps alternate every 25 um along a row. Each bump's 16 um pad feeds both
straps of its pair at three points 6 um apart, which gives 228 feed points a
net. A bump map with fewer or other feed points is not covered by the figures
below.

Static drop is limited to 3% per rail in all, shared as 0.8% inside the tile
and 2.2% in the array from the bumps to the tile pins. Each analysis holds its
sources ideal (the tile's M6 pins, the array's bump points), so the drop ahead
of the bumps is in neither figure.

=================== ======= ============================ ============================ =====
level               share   VDD                          VSS                          run
=================== ======= ============================ ============================ =====
tile                0.8%    0.28% (1.99 mV)              0.29% (2.00 mV)              r1
array               2.2%    1.54% (10.8 mV)              1.39% (9.73 mV)              r1
=================== ======= ============================ ============================ =====

With single M9 straps instead of pairs the array's drop was 2.99% on VDD (run
a03). Power on the workload at TT is 15.36 mW a tile and 187.1 mW for the
array (run r1). The activity comes from a
run without cell delays, so glitch power is left out.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asserted asynchronously, and either may be
applied alone. The array passes both pins straight to every tile, and the top
and each tile synchronize each reset in two flops with an asynchronous clear,
so a glitch on either pin resets its domain. A reset pin must stay low for at
least two rising edges of its own clock. In ``func`` the array's SDC bounds each pin to
its synchronizers by one period of its clock (``rst_n`` 1000 ps,
``ring_rst_n`` 5000 ps) with no hold check, so the top and the tiles leave
reset in the same cycle or one cycle apart. The reset nets to the tiles are
buffered to the 320 ps slew limit (run a09). Sign-off recovery at the top's
core-reset synchronizer has +481.2 ps at SS (run a09).

While ``rst_n`` is low a port ignores its samples, holds ``dec_valid``,
``dec_level`` and ``dec_soft`` at 0, and its ring node answers every request
for the tile with status 1. After the local reset ends the port behaves as follows:

- Samples and training events are taken from the cycle that the Viking-AXC
  interface description gives after ``rst_n`` rises at the pin (Timing of
  observable events). The chip must send none earlier, since an earlier one
  may be ignored: a ``trn_restart`` that is ignored is lost, and its port
  stays idle until the next one.
- The accumulators are 0 and the port's sequencer is idle (adapt 0, step 6),
  so the port slices without prediction and does not adapt until the chip
  sends it a ``trn_restart`` event.
- ``ERR_CONFIG`` reads 0x0004 and ``ERR_POWER`` reads 0 until the first window
  ends.
- The ring node answers status 1 until it sees ``ready``, about 16 ``clk``
  cycles plus two ``ring_clk`` periods after the local reset ends.

While ``ring_rst_n`` is low ``ring_out`` carries idle words. After the pin
rises the ring master takes requests only from the ring cycle that the
interface description gives (Timing of observable events), and ``ring_in``
must carry idle words until then: a data word with the frame bit set that
reaches the master without its header would be taken as a request. A
request outstanding at the reset gets no reply, so the chip's ring agent must
drop its own outstanding state when it resets the ring.
A write that the core side had served is kept, and the datapath,
coefficients, counters and ``ERR_CONFIG`` run on.

The host bus has no reset, and neither reset touches it. After power-up
``host_out`` carries no defined value until twelve cycles of ``host_in`` have
passed. The full rules are in the Viking-AXC specification, section Reset of
one domain alone.

Scan
----

Nine chains run through the array, chains 0 to 7 on ``clk`` and chain 8 on
``ring_clk``. Chain ``i`` enters at ``scan_in[i]`` on the west edge, passes
the top's flops of that chain, then ``u_tile_0`` to ``u_tile_11`` in order,
and leaves at ``scan_out[i]`` on the east edge. In the top each ``clk`` chain
takes every eighth flop by x, out from west to east and back, so it starts and
ends near ``u_tile_0``. In the tile the chains are stitched by location. Every
flop except the reset synchronizer flops (four in each tile, four in the top)
is an ``SDFHx1``, whose ``QN`` output inverts each stage, so a chain of odd
length inverts.

============== ============ ========= ============ ======== ==================
chains         clock        top flops flops a tile total    ``scan_out``
============== ============ ========= ============ ======== ==================
0, 2, 5        ``clk``      42        296          3,594    not inverted
1, 3, 4, 6, 7  ``clk``      42        297          3,606    not inverted
8              ``ring_clk`` 69        89           1,137    inverted
============== ============ ========= ============ ======== ==================

These are the lengths of the gate-level shift through the array of run r1.
Release 1.1's ECO (run e1) stitches the four flops of ``ADAPT_HOLD`` into
chain 5 of each tile, which then shifts through 300 flops, not inverted, in
the gate-level shift of the ECO tile; the other chains keep their lengths.
Chain 5 of the array then counts 42 + 12 x 300 = 3,642 flops; the array's
shift with the ECO tiles has not been run yet. A
tile alone inverts chains 1, 3, 4, 6, 7 and 8 (run r1). The RTL drives
``scan_out`` low and holds no chains, since the flow stitches them after
global placement, so a scan simulation of the chip must use the handed-off
netlists.

====== =========== ========= ==============
mode   ``scan_en`` ``clk``   ``ring_clk``
====== =========== ========= ==============
func   0           1.0 ns    5.0 ns
shift  1           10 ns     10 ns
====== =========== ========= ==============

In ``shift`` both clocks shift from their own pins. ``scan_en`` is one pin that
reaches the top's flops and every tile, and it is also the test enable of
every clock gate, so gated registers shift. Sign-off holds ``scan_en``
constant in each mode and does not time its transitions, so the chip must let
it settle before the first edge of either mode. No capture mode is timed apart
from ``func``. The scan ports keep their budgets of 550 ps in and 500 ps out
in both modes. Shift timing of the flat array has +265.7 ps of setup at SS and
+2.0 ps of hold at FF (run r1).

Ring and host bus
-----------------

At most one ring request may be outstanding on the whole ring. The chip's
ring agent must send a request on ``ring_in`` only after the reply to the
previous one has appeared on ``ring_out``. A request sent earlier may be
dropped by the master, with no reply, and reported by ``overrun`` 1 in a later
reply; the interface description's table Requests that meet gives, by the
cycle of arrival, which are dropped and which reply reports them. A request
and a reply are each a header and a data word in consecutive ``ring_clk``
cycles. A request header on ``ring_in`` in ring cycle ``r`` reaches
``u_tile_i.ring_in`` in cycle ``r+2+i``. The reply latency depends on the tile and on the crossings to
``clk`` and back, and is bounded by the figure in the interface description's
table Timing of observable events, so a ring agent that has seen no reply
header by then can take its request as lost. Field layouts and the outcome of
every collision are in the Viking-AXC interface description, sections Ring
access and Requests that meet.

The 144-bit host transmit bus passes one plain register stage in each tile,
so ``host_out`` on the east edge carries the value that ``host_in`` had on
the west edge exactly twelve ``clk`` cycles before. It has no reset and no
clock gate.

Timing views
------------

Each level is handed over as its abstract and two sets of Liberty views, each
written in its own session at one corner from the routed block with its
extracted parasitics. The array's views hold the twelve tiles through the
tile's views of the same corner.

======================================== ============================== ========================
file                                     library                        use
======================================== ============================== ========================
``<level>.lef``                          none                           abstract, one for all
                                                                        corners
``<level>_<corner>.lib``                 ``<level>_<corner>``           timing at the
                                                                        specification's derates
``<level>_<corner>_nominal.lib``         ``<level>_<corner>_nominal``   timing without derates
======================================== ============================== ========================

The level is ``axc_tile`` or ``axc_array``. The corners are ``slow`` (SS,
0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C) and ``fast`` (FF, 0.77 V, 0 C).
Both sets carry the same kinds of arc and limit:

- Setup and hold arcs run from every input to its capture clock, as tables
  against the input's transition from 0 to 320 ps. Each reset pin has a setup
  arc to its own clock and no hold arc.
- Each output has a clock-to-output arc from its latest path and a second
  arc from the same clock, marked ``sdf_cond "earliest"``, from its earliest
  path. A top takes the second for the early arrival.
- ``clk`` and ``ring_clk`` carry minimum and maximum clock-tree arcs, which
  give the block's own insertion.
- Every input has the 320 ps slew limit. Every output has the capacitance
  limit of its driving cell less the load of the block's own net.

A top's derates scale the delay arcs of a view as they would scale the block's
own paths, but not its setup and hold arcs, which lump the block's clock tree
with its data paths. In the derated set each point of a check arc is therefore
the slack that the boundary path loses under the 5% derates at that slew, for
each input, capture clock, check and data edge. The derated set must be used
with the specification's derates (0.95 early and 1.05 late on cells and nets)
and the nominal set without derates. The nominal set under derates is
optimistic at the block's inputs.

Hold arcs carry a guard, 5 ps in the tile's views and 2 ps in the array's.
A view's pin is driven into a lumped capacitance, and the views are written
with no slew at the clock pins, where the array's trunks deliver about 18 ps
to each tile at SS. A chip that delivers a clock to the array's pins much
slower than 20 ps should check hold at the array's inputs flat.

The views leave out the block's internal register-to-register paths and its
crossings between ``clk`` and ``ring_clk``, which are signed off on the
extracted block. They carry no signal-integrity effect (crosstalk delay or
noise) and no power data. Clock-to-output arcs do not follow the slew at the
clock pin.

Hand-off files
--------------

``make handoff`` writes one folder a level and a manifest. Every file is built
from the routed database of its level, the tile's and the array's views and
sign-off's own extraction, and the manifest lists each with its size, its
SHA-256 and its content checksum, in which a GDS counts without the dates of
its library and structures.

=================================== =====================================================
file                                contents
=================================== =====================================================
``<level>.gds``, ``<level>.def``    the routed layout
``<level>.lef``                     the abstract
``<level>_<corner>[_nominal].lib``  timing views, derated and nominal sets (Timing views)
``<level>.v``                       the netlist with scan, without fill, taps and decap
``<level>.spef``                    the parasitics of the whole level
``<level>_<mode>_<SS|TT|FF>.sdc``   constraints for ``func`` or ``shift`` at one corner
=================================== =====================================================

The kit has one set of RC rules, so sign-off extracts each level once and
times SS, TT and FF on the same parasitics. The one SPEF of each level serves
every corner, and no corner has parasitics of its own.

The SDCs are complete and stand alone. Each names the clocks, uncertainty,
derates, slew limit, case analysis, drivers, loads, port delays and timing
exceptions, and ends with ``set_propagated_clock``. The port budgets count
from the mean clock arrival at the block's registers, which differs by
corner, so each delay is written as a number against its clock port at that
corner. An input delay holds the budget plus the clock's late (max) or early
(min) arrival at the reference register, and an output delay the budget less
the early (max) or late (min) arrival. The first lines of each file name the
run, the corner and the reference register with both arrivals. These numbers
hold for the delivered layout only and are written again whenever the
layout changes.

A timing session reads the kit's Liberty of the corner (and, at the array,
the tile's derated view of that corner), the netlist, the SPEF and the SDC of
the mode and corner, with on-chip variation and recovery, removal and
clock-gating checks on. The kit's clock gates (``ICGx*``) give their falling
arc a ``when`` condition that holds while ``SE`` is 1, and OpenSTA then drops
the gate's unconditional arc. In ``shift``, where ``scan_en`` holds ``SE`` at
1, the gated registers then see no rising edge, and the tile shows 656
unconstrained endpoints. The condition must be removed from a copy of the
kit's ``SEQ`` libraries before they are read, as sign-off does::

   perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' LIB > COPY

``make check-handoff-load`` times the hand-off in this way in an empty folder,
with the checkout, the build and the sign-off tool's files hidden, one
session a level, mode and corner. It fails on any message from the SDC, any
unconstrained endpoint and any worst setup or hold slack more than 1 ps from
sign-off's on the same database and corner.
``make test-check-handoff-load`` shows it failing on an SDC with one port's
delay moved by 50 ps and on one that reads the sign-off tool's helper.

Open weaknesses
---------------

.. list-table::
   :header-rows: 1
   :widths: 55 30 15

   * - weakness
     - figure
     - run
   * - The views' clock-to-output arcs and hold arcs do not follow the slew at
       the clock pins. The hold arcs carry a guard for it, sized on the
       array's trunks (about 18 ps at each tile's clock pin at SS). The latest
       clock-to-output arcs are optimistic on setup by the same cause.
     - outputs up to 5.4 ps optimistic at SS in the array's views; hold
       never optimistic
     - c06
   * - Every hold buffer of the array is ``BUFx2_ASAP7_75t_R``, the slowest
       flavour, so the threshold ECO cannot slow one. A hold miss there would
       need new buffers and wires, which the ECO does not write.
     - 196 hold buffers
     - s02
   * - The derated views are pessimistic when timed without derates, and the
       nominal views optimistic when timed with them. Each set must be used
       as named.
     - up to 24.5 ps at SS
     - s02
   * - A change to the array's flow SDC or to the tile's views while the array
       flow runs makes it start again from synthesis.
     - not measured
     - a05
   * - Two mutants of the core-side arming logic in ``axc_ring_core`` are not
       told apart at the ports. One is equivalent in the RTL, the other shows
       only with ``clk`` well above the specified clock. No test kills them.
     - 29 of 30 caught, ``clk`` above 1.25 GHz
     - s01
   * - The bench's ready-window check leaves little margin.
     - 1 to 2 ``clk`` cycles
     - bench
   * - Synthesis merges the ``dec_level`` flops with ``dec_soft`` bits 9 to 6 of
       each pair, so one flop drives the output buffers of two pins (for
       example ``dec_level[0]`` and ``dec_soft[6]``).
     - 16 flops, two pins each
     - s01
   * - The kit's RVT FF SIMPLE library has XOR and XNOR arcs that the SS
       library lacks (STA-1111 warnings in every session with both corners).
     - 28 warnings in the array's final report
     - a09
