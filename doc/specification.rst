Viking-AXC specification
========================

Viking-AXC is the alien-crosstalk canceller of a twelve-port 10GBASE-T PHY. For
every port it predicts the crosstalk noise on the four pairs from the noise of
earlier symbols, subtracts the prediction from the equalized sample, removes
the link partner's Tomlinson-Harashima precoding by a wrap modulo 32, and
slices to the nearest odd PAM16 level. The predictor adapts by sign-error LMS.

The block is implemented in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). It is built from one logic-only tile, ``axc_tile``, hardened once and
placed twelve times in one row, and a top level, ``axc_array``, that holds the
array control. There is no memory macro.

Interfaces, registers and the outcome of colliding requests are given in the
Viking-AXC interface description. The test plan and the review findings are in
the Viking-AXC design review and in the verification section below.

Levels and names
----------------

========== ============= ============================================
level      module        instances
========== ============= ============================================
tile       ``axc_tile``  ``u_tile_0`` to ``u_tile_11`` in ``axc_array``
array      ``axc_array`` top
========== ============= ============================================

The tiles are written out by name in ``axc_array``, so no generate-block name
reaches the netlist, DEF, SPEF or SDC. Tile ``u_tile_i`` serves port ``i``.

Clocks, resets and modes
------------------------

============ ============ ============= ========== ====================================
clock        port         ``func``      ``shift``  domain
============ ============ ============= ========== ====================================
``clk``      ``clk``      1.000 ns      10 ns      datapath, LMS, host bus, control bus,
                                                   sequencers
``ring_clk`` ``ring_clk`` 5.000 ns      10 ns      ring nodes and ring master
============ ============ ============= ========== ====================================

``ring_clk`` is asynchronous to ``clk``. Uncertainty is 30 ps for setup and
8 ps for hold on every clock in both modes. In ``shift`` mode ``scan_en`` is 1
and both clocks run at 100 MHz from their own pins.

Each domain has an active-low reset, ``rst_n`` for ``clk`` and ``ring_rst_n``
for ``ring_clk``. Both are asserted asynchronously at the pins. The top and
every tile synchronize each reset locally in ``axc_reset_sync`` (two flops
with asynchronous clear), so no reset is timed across the array at 1 GHz. All
other registers take a synchronous reset from the output of that wrapper,
because no ASAP7 scan flop has an asynchronous reset. A reset pin must stay low
for at least two rising edges of its own clock.

Every clock-gate enable includes the synchronous reset of its domain, so gated
registers are clocked while reset is asserted and are cleared from any start
state. Clock gates are the kit's integrated clock-gate cell inside
``axc_clock_gate``, with its test enable tied to ``scan_en``. Synchronizers are
two flops inside ``axc_sync``.

A value driven on an input in cycle ``c`` is captured by the rising edge that
ends cycle ``c``. Cycle numbers below count ``clk`` cycles unless stated.

Number formats
--------------

All arithmetic is two's complement. A format ``Qi.f`` has ``i`` integer bits
including the sign and ``f`` fraction bits. Integer values below are in units
of the least significant bit.

================== ========= ======= ===============================
quantity           format    bits    range
================== ========= ======= ===============================
sample ``x``       Q7.5      12      -64 to 64 - 2^-5
noise ``n``        Q2.4      6       -2 to 2 - 2^-4
coefficient ``c``  Q2.7      9       -2 to 2 - 2^-7
accumulator ``a``  Q2.14     16      -2 to 2 - 2^-14
soft output ``w``  Q5.5      10      -16 to 16 - 2^-5
residual ``e``     Q1.5      6       -1 to 1 - 2^-5
================== ========= ======= ===============================

Prediction
----------

``PRED_LAGS`` (written ``L``) sets the lags 2 to ``L+1``. It may be 2 to 5,
and is 2 in this implementation: the first synthesis of the whole tile gave
39,304 cells at three lags and 26,982 at two, and two lags come nearest the
aim of 26,000 cells a tile. Each tile therefore holds 32 coefficients.
Symbols are indexed by ``k``, which advances only on a valid sample. For pair
``q`` of symbol ``k`` the prediction is the exact sum

``p_q(k) = sum over j = 0..3 and l = 2..L+1 of c_qjl(k) * n_j(k-l)``

where ``c_qjl`` is the coefficient from input pair ``j`` at lag ``l`` to output
pair ``q``. The sum is exact (11 fraction bits) and is then truncated to 5
fraction bits: ``P_q(k) = floor(32 * p_q(k))``, an integer in units of 2^-5.

Noise values of symbols before the first symbol after reset are 0.

Wrap, slice and noise estimate
------------------------------

With ``X`` the sample in units of 2^-5 (the 12-bit input read as signed), every
step below is exact integer arithmetic:

#. ``Y = X - P``.
#. The soft output is ``W = Y`` wrapped to 10 bits, that is bits 9 to 0 of
   ``Y`` read as a signed number, in -512 to 511 (value -16 to 16 - 2^-5).
   This is the wrap modulo 32.
#. The level index is ``M = W >> 6`` (arithmetic), bits 9 to 6 of ``Y`` read as
   a signed 4-bit number, in -8 to 7. The decision is the odd level
   ``D = 2M + 1``, in -15 to 15. A soft output that lies exactly on an even
   integer is sliced to the level above it.
#. The residual is ``E = (Y mod 64) - 32``, in -32 to 31 (value -1 to 1 - 2^-5).
   It equals ``W - 32 * D``.
#. The residual sign used by LMS is +1 when ``E >= 0`` and -1 when ``E < 0``.
   A zero residual counts as positive. Equivalently the sign is +1 exactly when
   bit 5 of ``Y`` is 1.
#. The unwrapped decision is ``U = Y - (Y mod 64) + 32``, which is
   ``32 * D`` plus 1024 times the wrap count.
#. The noise estimate before narrowing is ``N5 = X - U``, which equals
   ``E + P``. It is saturated to -64 to 63 and then shifted right by one bit
   with truncation toward minus infinity, which gives the 6-bit noise
   ``n`` (units of 2^-4) in -32 to 31. Saturation and truncation in this order
   give the same result as the other order.

Note that bits 5 to 0 of ``N5`` depend on ``X`` alone (``N5 mod 64`` equals
``(X - 32) mod 64``), so only the saturation decision waits for the high bits
of ``Y``.

Outputs of a symbol
-------------------

For each pair ``q`` the tile outputs ``dec_level`` bits ``4q+3`` to ``4q``
equal to ``M`` as a 4-bit two's complement number and ``dec_soft`` bits
``10q+9`` to ``10q`` equal to ``W``. The link partner's decoder reads the level
as ``2M + 1``.

``dec_level`` and ``dec_soft`` change only together with a ``dec_valid`` of 1,
and hold their values while ``dec_valid`` is 0. They are 0 after reset until
the first decision.

LMS adaptation
--------------

Each coefficient is the top nine bits of its accumulator,
``c_qjl = a_qjl >> 7`` (bits 15 to 7, truncation). The accumulators are 0
after reset.

The update from symbol ``k`` is

``a_qjl <- sat16(a_qjl + sgn(E_q(k)) * ((n_j(k-l) * 2^10) >> s))``

where ``n_j`` is the 6-bit noise in units of 2^-4, ``>>`` is an arithmetic
shift (truncation toward minus infinity), ``sgn`` is the residual sign above,
and ``sat16`` clamps to -32768 to 32767. The shift ``s`` (0 to 15) and the
adapt enable are those of the tile's control slot.

The update from symbol ``k`` is applied in the cycle in which symbol ``k+3``
is in stage S1, using the ``s`` and adapt enable of the control slot in that
cycle. When the adapt enable is 0 in that cycle, the update from ``k`` is
dropped. As a result, symbol ``k+4`` is the first that uses the update from
``k``, and symbols ``k+1`` to ``k+3`` do not, for any pattern of gaps. The
accumulator read back by the ring is the value that the next symbol to enter
S1 will use.

For a model that counts symbols only, the update from ``k`` uses the slot
value of symbol ``k+3``, where the slot value of a symbol is the tile's
control slot in the cycle after its sample was on the pins.

Each output pair can also be held alone by the tile register ``ADAPT_HOLD``
(address 0x06), which release 1.1 adds to the released tile by an ECO. When
bit ``q`` of ``ADAPT_HOLD`` is 1 in the cycle in which the update from ``k``
is applied, the update from ``k`` is dropped for every accumulator ``a_qjl``
of output pair ``q``, as with the adapt enable at 0, while the other pairs
are updated as usual. Held accumulators keep their values and are read back
as usual. A write of ``ADAPT_HOLD`` is applied in the cycle in which the core
side serves the request, like a write of ``ERR_CONFIG``, and the register
holds the new value from the next cycle on. An update applied in the serve
cycle itself therefore follows the value before the write. A write of
``ADAPT_HOLD`` does not restart the error-power window. ``ADAPT_HOLD`` is 0
after ``rst_n``, and with it at 0 the tile behaves exactly as release 1.0.

Pipeline and latency
--------------------

The pipeline flows in every cycle and carries a valid bit, so its latency is
fixed. A sample that is on the south pins in cycle ``t`` with ``smp_valid`` 1
leaves as a decision on the north pins in cycle ``t+5`` with ``dec_valid`` 1.

======= ======= ============================================================
stage   cycle   work
======= ======= ============================================================
S0      t       port registers for ``smp_data`` and ``smp_valid``
S1      t+1     products of lags 3 to L+1, reduced to at most six carry-save
                rows per pair; lag-two coefficients captured; LMS update of
                symbol ``k-3`` applied
S2      t+2     Booth partial products of the lag-two noise with the lag-two
                coefficients, compressed with the pre-sum rows, the sample and
                the constant row to four rows per pair
S3      t+3     last compression, carry-propagate add, wrap, slice, residual,
                noise estimate and noise register
S4      t+4     port registers for ``dec_level``, ``dec_soft`` and ``dec_valid``
======= ======= ============================================================

The decision loop is two cycles long. It runs from the noise register through
the lag-two products (S2), the sum with the pre-sum, the subtraction, wrap and
slice (S3), and back to the noise register. Because the sample joins the
carry-save sum before the truncation, a constant row of ``2^-5 - 2^-11`` is
added, so that dropping the low six bits of ``X - p + 2^-5 - 2^-11`` gives
``X - P`` exactly.

Symbol indexing under gaps. Every stage that reads state written by a later
stage selects by the valid bits of the symbols ahead of it. With ``h[0]`` the
newest noise value in the history and ``v2`` and ``v3`` the valid bits of S2
and S3, symbol ``k`` in S1 reads ``n(k-l)`` from ``h[l - 1 - v2 - v3]``, the
lag-two operand of a symbol in S2 is ``h[1 - v3]``, and the LMS update applied
while symbol ``k`` is in S1 reads ``n(k-3-l)`` from ``h[l + 2 - v2 - v3]`` and
the residual sign of ``k-3`` from the sign history at ``2 - v2 - v3``. The
noise register is duplicated. One copy, with the value before it, feeds only
the lag-two Booth encoders through a 2:1 select driven by the registered S3
valid bit. The other copy feeds the history, the LMS updates and the counters.

Error-power counters
--------------------

Each tile has one counter per pair. For every valid symbol in the S3 output
register (cycle ``t+4`` for a sample on the pins in cycle ``t``) it adds
``E^2`` (0 to 1024, units of 2^-10) to a 24-bit sum. After ``2^W`` symbols the
mean ``floor(sum / 2^W)`` (0 to 1024) is stored in the pair's result register
and the sum and symbol count restart from zero. ``W = 6 + window`` with the
3-bit ``window`` field of ``ERR_CONFIG``, so windows are 64 to 8192 symbols;
the reset value of ``window`` is 4 (1024 symbols). A write of ``ERR_CONFIG``
restarts the window. The sums and the count are cleared in the cycle the write
is applied, and a symbol in the S3 output register in that cycle is not
counted. A window that ended before that cycle is stored with its old length. The
results are 0 after reset until the first window ends. A result is updated
within four cycles after the last decision of its window leaves the tile.

Control bus and sequencers
--------------------------

The control bus is 96 bits, twelve slots of eight bits. Slot ``p`` (bits
``8p+7`` to ``8p``) belongs to port ``p``.

======= =========== =========================================
bits    field       meaning
======= =========== =========================================
3:0     ``s``       LMS step is 2^-s of the noise value
4       ``adapt``   1 applies LMS updates
7:5     reserved    0; ignored by the tile
======= =========== =========================================

The top holds the control-bus source register, which drives ``ctl_in`` of
``u_tile_0``. Each tile registers ``ctl_in`` every cycle without enable, uses
slot 0 of its register, and drives ``ctl_out`` with the register rotated down
by one slot (slot ``m+1`` moves to slot ``m``, slot 0 to slot 11). Tile ``i``
therefore sees the slot of port ``i``. The tile's control register and the
control-bus source register are cleared by reset. ``u_tile_11.ctl_out`` is
left open. Beside each shifter of the LMS update the tile keeps a copy of the
``s`` field, and beside each LMS bank a copy of ``adapt``; each copy loads
``ctl_in`` in the same cycle and under the same reset as the control register,
so it always holds the same value, and only the copies' fan-out differs.

Each port has a sequencer in the top on ``clk``. ``trn_done[p]`` and
``trn_restart[p]`` are events: a 1 in a cycle is one event. They pass through
port registers first.

========== ====== ======= =====================================================
state      adapt  s       leaves on
========== ====== ======= =====================================================
idle       0      6       restart event: to training
training   1      6       done event: to tracking, step timer 0
tracking   1      6 to 12 restart event: to training; done event: timer to 0
========== ====== ======= =====================================================

Reset puts every sequencer in idle. A restart event wins over a done event in
the same cycle. In tracking, the 10-bit step timer counts every cycle while
``s`` is below 12; when it reaches 1023 in a cycle with no event, ``s`` rises
by one and the timer restarts, so ``s`` steps from 6 to 12 in 6 x 1024 cycles
after the done event.
A restart returns ``s`` to 6. The step timer holds at 0 outside tracking and
once ``s`` has reached 12.

Timing of the chain: an event on a training pin in cycle ``c`` is in the port
register in cycle ``c+1``, changes the sequencer state seen in cycle ``c+2``,
the slot stage register in cycle ``c+3``, the control-bus source register in
cycle ``c+4``, and the control register of tile ``p`` in cycle ``c+5+p``. A
timer step seen in the sequencer state in cycle ``c`` reaches tile ``p`` in
cycle ``c+3+p`` in the same way. The slot stage is a plain register between
each sequencer and the source; it is there because a sequencer beside port
11's pins is too far from the source beside tile 0 for one cycle of wire.

Host transmit bus
-----------------

The 144-bit host transmit bus belongs to the host interface. Each tile holds
one plain register stage of it, with no reset and no clock gate, so
``host_out`` in cycle ``c+1`` equals ``host_in`` in cycle ``c``, and the array
delays the bus by exactly twelve cycles. The canceller's resets do not touch
it.

Ring
----

The ring runs on ``ring_clk``. Words are 17 bits, 16 data bits and the frame
bit as bit 16. A message is two words: a header with the frame bit set, and the
data word that follows it in the next cycle. A word with the frame bit clear
that does not follow a header is idle. The word after a header is always taken
as its data word, whatever its frame bit.

Request header (bit 15 is 0):

======= ================= ==============================================
bits    field             meaning
======= ================= ==============================================
15      kind              0
14:11   ``hops``          target tile index on the west port
10      ``write``         1 for a write
9:8     reserved          0
7:0     ``address``       register address in the tile
======= ================= ==============================================

Reply header (bit 15 is 1), as sent on the west port:

======= ================= ==============================================
bits    field             meaning
======= ================= ==============================================
15      kind              1
14:13   ``status``        0 done, 1 core not ready, 2 no such tile
12      ``overrun``       a request was dropped since the previous reply
11:8    ``hops``          the target of the request
7:0     ``address``       the request's address
======= ================= ==============================================

The data word of a reply holds the read data for a read, the request's data
word, as sent, for a write, and 0 for status 1 or 2.

Addressing by hop count keeps the tiles identical. Each node registers the
ring once in each direction. A node that receives a request header with
``hops`` 0 takes the request and sends idle words on in its place. Any other
request leaves with ``hops`` decreased by one. The outbound ring runs from the
master through all twelve tiles, and the top joins ``u_tile_11.ring_out`` to
``u_tile_11.ring_ret_in``, so a request for a tile index of 12 to 15 returns to
the master untaken and is answered with status 2. A node sends its reply on the
return path, which is idle whenever a node replies because only one request is
outstanding on the whole ring.

A request header on the array's ``ring_in`` in ring cycle ``r`` is on
``u_tile_i.ring_in`` in cycle ``r+2+i``, where the node of tile ``i`` takes it,
and its data word follows in cycle ``r+3+i``. Each node adds one cycle in each
direction. Reply latency also includes the crossings to the core clock and
back; the Viking-AXC interface description bounds it (Timing of observable
events).

The node's reply header carries only the kind and the status; the master
rebuilds the header for the west port from the request it holds. Data words
that the master sends on have the frame bit clear. A reply header that arrives
on the west port in place of a request is ignored, and a header on the return
path with no request outstanding is ignored.

The ring master accepts a request on the west port only when no request is
outstanding. A request that arrives while one is outstanding is dropped, and
a later reply carries ``overrun`` 1; which one depends on the cycle of arrival,
as the interface description gives (Requests that meet). The user must
therefore send the next request only after the reply to the previous one.
Every accepted request gets exactly one reply.

Crossing between the ring node and the core
-------------------------------------------

The node passes a request to the core side with a four-phase handshake through
``axc_sync``. The node's address and write data registers change only while
its request signal is low and the synchronized acknowledge is low. The core
side serves a request when the synchronized request is high, its own
acknowledge is low, it is armed and it is ready. Serving loads the 16-bit
holding register (reads) or applies the write, raises the acknowledge and
clears ``armed``. The core side sets ``armed`` again only when it sees the
synchronized request low while ``ready`` is high, and lowers the acknowledge
when it sees the synchronized request low. Waiting for ``ready`` avoids a
race in which a request raised on a stale ``ready`` just after a core reset is
served after the node has already answered status 1. The
holding register has no reset and loads only when a request is served, so its
value is stable while the node takes it.

The core side's ``ready`` flag is cleared by the core's reset and set 16 cycles
after the local reset ends, so every core reset, however short, keeps ``ready``
low for more than three ``ring_clk`` periods and is seen by the node through
its synchronizer. ``armed`` is cleared by reset, and the acknowledge is cleared
by reset.

The node, on a request for itself:

#. If the synchronized ``ready`` is low in the cycle of the data word, or the
   synchronized acknowledge is still high, it replies with status 1.
#. Otherwise it waits until the synchronized acknowledge is low, raises its
   request, and waits for the synchronized acknowledge. If ``ready`` falls
   while it waits, it lowers the request and replies with status 1.
#. On the acknowledge it takes the holding register, lowers the request, waits
   for the acknowledge to fall, and then sends the reply with status 0.

Reset of one domain alone
-------------------------

``rst_n`` alone (the ring runs on):

- The datapath valid bits, noise and sign histories, accumulators, counters,
  results, ``ERR_CONFIG``, ``ADAPT_HOLD``, control register, decision outputs, acknowledge,
  ``armed`` and ``ready`` are cleared. Samples and training events offered
  while the local reset is asserted are ignored; after the pin rises they are
  taken from the cycle that the interface description gives (Timing of
  observable events).
- The node answers requests with status 1 until ``ready`` is seen again, about
  16 cycles plus two ``ring_clk`` periods after the local reset ends. A
  request whose data word reaches the node while ``ready`` is low is answered
  with status 1. A request in its handshake when the reset falls is answered
  with status 1, or with status 0 and a value read before the reset, never with
  a mixture. A request that reaches the node after ``ready`` is seen again is
  served normally.
- The host bus is not affected.

``ring_rst_n`` alone (the core runs on):

- The master, the nodes and the ring registers are cleared, and the west port
  sends idle words while the ring reset is asserted. After the pin rises the
  master takes requests only from the ring cycle that the interface
  description gives (Timing of observable events); until then ``ring_in`` must
  carry idle words, because the master, leaving its reset with no record of a
  header, would take a data word with the frame bit set for a request header.
  A request outstanding at the reset gets no reply. A reset between a reply
  header and its data word leaves a header followed by an idle word.
- The core side sees the request low, lowers its acknowledge and sets
  ``armed``. Datapath, coefficients, counters, ``ERR_CONFIG`` and
  ``ADAPT_HOLD`` are not affected. A write that the core side has served is kept.

Tile port budgets
-----------------

The tile's port delays count from the mean clock arrival at the tile's own
registers, like those of the array. They follow from the array's budgets and
the wiring of the top. On a path between two tiles the output budget of the
sending tile and the input budget of the receiving tile together cover the
period, the channel wire and the clock skew between the two tiles.

============================== ======== ======= ======= ==========================================
port                           clock    input   output  derivation
============================== ======== ======= ======= ==========================================
smp_data, smp_valid            clk      430 ps          array 400 ps, 30 ps from the south pins
dec_level, dec_soft, dec_valid clk              430 ps  array 400 ps, 30 ps to the north pins
host_in, host_out              clk      600 ps  550 ps  array 550 ps in and 500 ps out, 50 ps of
                                                        wire at the ends of the row; 150 ps for
                                                        channel and skew between tiles
ctl_in, ctl_out                clk      600 ps  550 ps  as the host bus
ring_in, ring_ret_in,          ring_clk 2600 ps 2600 ps array 2250 ps; 200 ps for channel and
ring_out, ring_ret_out                                  skew between tiles
scan_in, scan_out (shift)      chain    5500 ps 5000 ps 10 ns period; 500 ps for channel and skew
============================== ======== ======= ======= ==========================================

Chains 0 to 7 are timed on ``clk`` and chain 8 on ``ring_clk``. In ``func`` the
scan ports take the budgets of the host bus (chains 0 to 7) and of the ring
(chain 8). Every input and output has a minimum delay of 0. ``rst_n`` and
``ring_rst_n`` are bounded to 1000 ps from the pin to the reset synchronizers,
with no hold check. The crossings between ``clk`` and ``ring_clk`` (the
request, acknowledge and ready synchronizers, the node's address, write flag
and write data, and the core's holding register) are bounded to 1000 ps with
the clock latency ignored, also with no hold check.

Floorplan
---------

The outline of each level is frozen. It was derived once, at RTL freeze, and
the floorplan scripts take it as fixed figures. The tile's core is its cell
area after the scan swap divided by 0.58, with a height 1.4 times its width,
the width snapped to 0.432 um (eight sites, nine M5 tracks) and the height to
2.16 um (eight rows, 45 M4 tracks). With every flop counted as ``SDFHx1`` the
frozen RTL has 3,620.9 um2 of cells, which gives a core of 67.392 um by
92.880 um (57.85% utilization, 1.378:1) and, with margins of 0.864 um and
1.08 um, a die of 69.120 um by 95.040 um (6,569.2 um2). The floorplan check
refuses any other die or core at either level.

Samples, clocks, resets and ``scan_en`` enter at the south edge on M5, with the
clocks at the middle, and decisions leave at the north edge on M5. S0 therefore
sits along the south edge and S4 along the north edge. The chained buses use
M4 and M6 on the west and east edges, each east pin on the track and layer of
its west partner. The host bus takes the northern sixth of both edges, clear
of the decision loop in the centre, and the control bus, ring and scan pins lie
below it. Signals route on M2 to M6 (M1 carries only cell pins and rails). The
grid has M1 and M2 rails, M5 straps of 0.120 um and M6 straps of 0.288 um, both
in pairs at a 5.4 um pitch, and the tile's supply pins are its M6 straps.

The array is one row of twelve tiles at the same y and orientation. Tile
corners lie on 0.432 um in x and 0.192 um in y, so every tile pin falls on the
array's tracks. The pitch is the tile width plus at least 8 um, rounded up to
0.432 um, which gives 77.328 um and channels of 8.208 um. A west region of
35 um holds the ring master and the control-bus source, a south strip of 12 um
the clock trunks, the training-event wires and each port's sequencer under its
tile, and strips of 6.5 um east and 4 um north the rest of the pins. The first
tile's corner is at (35.424, 12.096) um. The frozen die is 962.064 um by
111.240 um (107,020 um2), with its core 0.432 um and 0.540 um inside. The channels carry no rows, so the
chained wires cross them without supply shapes on M1 to M6. Signals route up
to M7. The array's grid adds M7 straps of 0.544 um at 10.8 um over tiles and
channels, joined to the tiles' M6 pins, and M8 and M9 straps of 1.6 um above.

Clock trees
-----------

``clk`` and ``ring_clk`` both enter the array at the south centre, beside each
other, because ``ring_clk`` from the west end would need about 300 ps to reach
the last tile. Each has a balanced trunk in the south strip to the middle of
each tile's south edge and to the top region. Inside the tile each clock has
its own tree from its pin. The limits are an insertion of at most 350 ps from
the tile pin and 595 ps from the array root, and a skew of at most 80 ps in a
tile and 100 ps across the array. The budget is 300 ps inside the tile and
250 ps in the top, which leaves 45 ps.

The trunk nets are routed at twice the minimum spacing, so that a trunk that
doubles back beside another is not loaded by coupling to it; the width stays
at the minimum, since M4 and M5 allow only the widths of their width table. A
top leaf's run from its quarter to the top's flops is driven by a buffer
beside the quarter, off the branch that feeds the tiles.

The tree builder gives the LMS banks' clock gates a branch of their own. A
delay stage ahead of each gate's clock pin puts its registers 25 ps after the
mean of the ungated registers with placement parasitics, which is where the
routed tile needs them for the LMS update paths.

Power and IR drop
-----------------

Static drop is at most 3% per rail in all, shared as 0.8% inside the tile and
2.2% in the array from the bumps to the tile pins. Each rail is fed from bumps
every 50 um in each direction, and each bump feeds the M9 straps at points
spread under its 16 um pad. The array's M9 straps come in pairs 6.4 um apart, VSS and VDD pairs
alternating every 25 um with the first VSS pair centred 24.2 um from the die's
west edge, so each bump covers a pair of its own net. Bumps stand on every pair
in rows at 30 um and 80 um from the south edge, and each feeds both straps at
three points 6 um apart; sign-off's IR check is given these points as the
array's power sources.

Cells and threshold voltages
----------------------------

LVT is the first threshold flavour of the flow, so flops and clock buffers are
LVT. RVT serves logic off the critical paths, and SLVT only paths that repair
cannot close otherwise. SLVT cells must be at most 32% of the standard cells
of each level, counted without taps, fill and decap.

Each level ends with a threshold ECO on its routed database, which swaps cells
for the cell of the same footprint in another flavour and so needs no new
wires. The tile's moves cells on its slowest paths to SLVT. The array's is
judged on flat timing of the top with the twelve routed tiles: it speeds
drivers of top nets over 310 ps of slew, moves a tile's clock leaf while a
clock's skew is over 97 ps, and slows top cells on paths with less than 3 ps
of hold at FF where their setup margin allows.

Every pin of the array, the tiles' inputs included, is held to the cells'
320 ps slew limit. The array's SDC sets it on every pin, and the tile's views
carry it on their inputs.

Synthesis maps no flop to a scan flop. After the scan swap, repair and the
ECOs may size scan flops (``SDFHx1`` to ``SDFHx4``); the negative-edge scan
flops stay barred.

Hand-off views
--------------

Each level is handed to integration as its abstract (LEF) and two sets of
Liberty views at the SS, TT and FF corners, each written in an OpenROAD session
of its own from an SDC without a driving cell. The tile's views are written
from the routed tile and its SPEF, the array's from the routed top, its SPEF
and the tile's views.

Every setup and hold arc is a table against the transition at the constrained
pin, at 0, 15, 30, 60, 120, 200 and 320 ps. The model writer gives a check arc
at no input slew, which is optimistic on setup wherever a top drives the pin
slowly (the tiles' ``host_in`` and ``scan_en`` pins see up to 220 ps in the
array). Each point is the model's value moved by the slack that the boundary
path loses from no slew to that slew.

Every hold arc also carries a guard, 5 ps in the tile's views and 2 ps in the
array's, for two effects that the views do not model. A top drives a view's pin
into a lumped capacitance, while the block's own timing drives the extracted
wire behind it (with a ``BUFx4_ASAP7_75t_R`` on the tile's ``ring_in[4]`` this
alone made the view 1.8 ps optimistic on hold at SS, run c06). The views are also written
with no slew at the clock pins, where the array's trunks deliver about 18 ps to
each tile at SS, so the tile's registers are clocked later in the array than
in its views. Before any guard, the array timed on the tile's views was 4.7 ps
optimistic on hold at ``host_in[95]`` of ``u_tile_0`` at SS against flat timing
(run c06).

``<level>_<corner>.lib`` is the view for timing at the specification's
derates. A top's derates scale a view's delay arcs as they scale the block's
own paths, but they leave its setup and hold arcs alone, and those lump the
block's clock tree with its data paths. Each point of a check arc is therefore
the slack that the boundary path loses from no slew without the derates to
that slew with them (at most 24.5 ps at no slew in the tile at SS, on
``ring_in[16]``, run r1). With the derates off this view is pessimistic by as much.
``<level>_<corner>_nominal.lib`` holds the nominal check arcs, for timing
without derates.

Both sets carry the 320 ps slew limit on every input and on every output the
driving cell's capacitance limit less the block's own load. Each output has a
second clock-to-output arc for its earliest path, since the model writer takes
the latest path for both and the earliest path of the same register was up to
21.0 ps shorter in the tile at SS (smaller slews in the early analysis, run
r1). The
second arc carries an SDF condition only so that readers keep it apart from
the first.

Every boundary path of a view (input to register setup and hold, register to
output at its latest and earliest) must lie within 10 ps of the same path timed
on the extracted block at that corner, the first set with the derates and the
nominal set without, and no view may be more than 1 ps optimistic on hold. The
array is timed flat for this, with the twelve tile netlists and their SPEF.

Scan
----

Every flop except the reset synchronizer flops is a scan flop (``SDFH``,
whose ``QN`` output inverts the chain), swapped in as ``SDFHx1`` and sized
later by repair. Each tile has nine chains, eight on
``clk`` and one on ``ring_clk``, stitched by location. No chain ends on the
first stage of a synchronizer. The array's chains run through the tiles from
west to east and are headed by the top's own flops. The RTL declares
``scan_in``, ``scan_out`` and ``scan_en``; ``scan_out`` is driven low in the
RTL and the chains are stitched by the flow.

Verification
------------

A bit-exact reference model (``model/``) implements the rules above per
symbol. The self-checking array testbench is written from this specification
apart from the RTL, and tests every tile where it stands. Its workload run
offers a sample to every port in every cycle and prints
``FIGURE symbols_per_kcycle N``, with ``N`` the fewest decisions that any port
gave in any 1,000 consecutive cycles, counted from that port's first
``dec_valid`` after reset to the decision of the last offered sample. Both
levels hold this figure to at least 1000.

RTL freeze
----------

The RTL is frozen at commit ``fddb503``, the first that carries the control
field copies and the slot stage. Bench, coverage (100% of lines and branches
at both levels) and mutants pass on it. A later change to ``rtl/`` needs a
reason from a run report, the design review or a failing test, given in its
commit message.
