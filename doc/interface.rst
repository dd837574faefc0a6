Viking-AXC interface description
================================

This document gives what is seen at the ports and registers of ``axc_array``
and ``axc_tile``, and the outcome wherever two requests meet on one register or
resource. The arithmetic and the cycle timing are those of the Viking-AXC
specification.

Array ports
-----------

================================ ====== ============== ==========================================
port                             dir    edge           function
================================ ====== ============== ==========================================
``clk``                          in     south, centre  core clock, 1.0 GHz
``ring_clk``                     in     south, centre  ring clock, 200 MHz, asynchronous to ``clk``
``rst_n``                        in     south, centre  core reset, active low, asynchronous assert
``scan_en``                      in     south, centre  scan shift enable
``ring_rst_n``                   in     west           ring reset, active low, asynchronous assert
``ring_in[16:0]``                in     west           ring requests, on ``ring_clk``
``ring_out[16:0]``               out    west           ring replies, on ``ring_clk``
``smp_data[575:0]``              in     south          port ``p`` at bits ``48p+47`` to ``48p``
``smp_valid[11:0]``              in     south          one bit a port
``trn_done[11:0]``               in     south          training ended, one event a cycle
``trn_restart[11:0]``            in     south          training starts again
``dec_level[191:0]``             out    north          port ``p`` at bits ``16p+15`` to ``16p``
``dec_soft[479:0]``              out    north          port ``p`` at bits ``40p+39`` to ``40p``
``dec_valid[11:0]``              out    north          one bit a port
``host_in[143:0]``               in     west           host transmit bus from the SerDes
``host_out[143:0]``              out    east           host transmit bus, twelve cycles later
``scan_in[8:0]``                 in     west           scan chain inputs
``scan_out[8:0]``                out    east           scan chain outputs
================================ ====== ============== ==========================================

Within a port's ``smp_data`` field pair ``q`` is at bits ``12q+11`` to ``12q``
(Q7.5), within ``dec_level`` at ``4q+3`` to ``4q`` and within ``dec_soft`` at
``10q+9`` to ``10q`` (Q5.5).

Port budgets in ``func``, counted from the mean clock arrival at the registers:
samples in 400 ps, decisions out 400 ps, host bus in 550 ps and out 500 ps,
training events in 500 ps, ring in and out 2.25 ns. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. ``rst_n`` and
``ring_rst_n`` are asynchronous.

Tile ports
----------

=============================== ====== ============ ======== =========================================
port                            dir    edge         layer    function
=============================== ====== ============ ======== =========================================
``clk``, ``ring_clk``           in     south        M5       clocks
``rst_n``, ``ring_rst_n``       in     south        M5       resets, asynchronous assert
``scan_en``                     in     south        M5       scan shift enable
``smp_data[47:0]``              in     south        M5       samples of the port
``smp_valid``                   in     south        M5       sample valid
``dec_level[15:0]``             out    north        M5       level index ``M`` a pair
``dec_soft[39:0]``              out    north        M5       wrapped slicer input ``W`` a pair
``dec_valid``                   out    north        M5       decision valid
``host_in[143:0]``              in     west         M4, M6   host bus
``host_out[143:0]``             out    east         M4, M6   host bus, one cycle later
``ctl_in[95:0]``                in     west         M4, M6   control bus
``ctl_out[95:0]``               out    east         M4, M6   control bus, rotated by one slot
``ring_in[16:0]``               in     west         M4, M6   outbound ring
``ring_out[16:0]``              out    east         M4, M6   outbound ring
``ring_ret_in[16:0]``           in     east         M4, M6   return ring
``ring_ret_out[16:0]``          out    west         M4, M6   return ring
``scan_in[8:0]``                in     west         M4, M6   scan chain inputs
``scan_out[8:0]``               out    east         M4, M6   scan chain outputs
=============================== ====== ============ ======== =========================================

Every chained pin on the east edge lies on the track and layer of its west
partner, so that abutting tiles connect with straight wires across the
channel. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``.

Tile registers
--------------

Registers are reached over the ring by tile index and an 8-bit address. All are
16 bits wide; unused bits read 0.

=================== ========== ====== ================= =========================================
address             name       access reset             content
=================== ========== ====== ================= =========================================
0x00 to 0x03        ERR_POWER  RO     0                 bits 10:0, mean ``E^2`` of pair 0 to 3
                                                        over the last complete window (2^-10)
0x04                ERR_CONFIG RW     0x0004            bits 2:0, ``window``; W = 6 + window
0x05                CTL_SLOT   RO     0                 bits 7:0, the tile's control slot
0x06                ADAPT_HOLD RW     0                 bits 3:0, bit ``q`` holds the LMS updates
                                                        of output pair ``q`` (release 1.1)
0x80 + 32q + 8j + m COEF       RO     0                 accumulator ``a`` from input pair ``j``
                                                        to output pair ``q`` at lag ``m + 2``;
                                                        0 for ``m`` of ``PRED_LAGS`` or more
=================== ========== ====== ================= =========================================

Any other address reads 0 and ignores writes, with status 0. A write to a
read-only register is ignored and answered with status 0. Registers are on the
core side and are reset by ``rst_n``.

Ring access
-----------

A request is a header word and a data word on ``ring_in`` in consecutive
``ring_clk`` cycles. The reply appears on ``ring_out`` as a header and a data
word in consecutive cycles. Field layouts are in the specification. The
latency of a reply depends on the target tile and on the crossings to the core
clock and back; its bound is in Timing of observable events. At most one
request is outstanding on the whole ring.

Requests that meet
------------------

======================================= =============================================================
case                                    outcome
======================================= =============================================================
a second request before the reply       with the first request's reply header on ``ring_out`` in ring
to the first                            cycle R, a request header on ``ring_in`` in R-3 or earlier is
                                        dropped and that reply has ``overrun`` 1; one in R-2 is
                                        dropped and the reply after that one has ``overrun`` 1; one in
                                        R-1 or later is taken and answered
two replies on the return path          cannot occur, because one request is outstanding at most
COEF read and an LMS update of that     the read returns the accumulator before the update
accumulator in the same cycle
COEF read while samples flow            the value used by the next symbol to enter S1 at the cycle
                                        the request is served; which symbol that is depends on the
                                        crossing and is not fixed
ERR_POWER read as a window ends in the  the read returns the result before the update
same cycle
ERR_CONFIG write while a window runs    the window restarts; results already stored are kept
ERR_CONFIG write and a symbol leaving   the symbol is not counted
S3 in the same cycle
CTL_SLOT read as the control bus        the read returns the slot before the change
changes
ADAPT_HOLD write and an LMS update      the update follows the value before the write; the new
applied in the same cycle               value holds from the next cycle
ADAPT_HOLD write while a window runs    the window runs on
ADAPT_HOLD bit set while ``adapt`` is   no update of that pair until both allow it; the
0, or cleared while it is 0             register keeps its value whatever ``adapt`` is
training restart and done events in     restart wins
the same cycle
done event while tracking               the step timer restarts; ``s`` is unchanged, also in the cycle
                                        in which the timer is at 1023
control slot change while symbols are   an update uses the slot of the cycle in which it is applied
in flight                               (the cycle in which symbol ``k+3`` is in S1)
``rst_n`` during a ring read            status 1, or status 0 with a value read before the reset
``ring_rst_n`` during a ring access     no reply; a write that the core side served is kept
sample offered while the local core     ignored
reset is asserted
======================================= =============================================================

Timing of observable events
---------------------------

============================================================ ==============================================
event                                                        visible
============================================================ ==============================================
sample on ``smp_data`` with ``smp_valid`` in cycle t         decision in cycle t+5
``host_in`` of the array in cycle c                          ``host_out`` in cycle c+12
training event in cycle c                                    slot at tile ``p`` in c+5+p
``rst_n`` rising (the pin) in cycle c                        samples and training events taken from cycle
                                                             c+3 (c+2 in the RTL); those of cycles c and
                                                             c+1 are ignored, and those of c+2 may be
``ring_rst_n`` rising (the pin) in ring cycle c              requests taken from ring cycle c+3 (c+2 in the
                                                             RTL); ``ring_in`` must carry idle words in
                                                             ring cycles c to c+2
request header on ``ring_in`` in ring cycle r                reply header on ``ring_out`` by ring cycle r+36
                                                             (in the RTL, in r+12+2i for status 0 from tile
                                                             i, or one or two cycles earlier if ``rst_n``
                                                             falls after the core side has served the
                                                             request, and in r+27 for status 2)
============================================================ ==============================================
