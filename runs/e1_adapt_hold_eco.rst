Run e1: ADAPT_HOLD as an ECO on the routed tile
==============================================

Release 1.1 adds the tile register ``ADAPT_HOLD`` (address 0x06), which holds
the LMS updates of one output pair alone. The released RTL stays as it is;
the change is the patch ``eco/adapt_hold_rtl.patch`` on a copy of it, and the
layout change is the scripted stage ``make eco-tile-route`` on the release's
routed ``6_final.odb`` (``flow/axc_tile/eco_adapt_hold.tcl``), followed by the
flow's own finish (fill, the threshold-voltage swap, reports, GDS) and the
views, all as flow variant ``eco`` beside the release. The run used the
database of release 1.0 (run r1), whose tile release 1.0.1 rebuilds
unchanged.

Change
------

================================ ======= ===============================================
part                             cells   cells used
================================ ======= ===============================================
register, four scan flops        4       ``SDFHx1``, in chain 5 after ``window[0]``
next state and reset             8       ``AO22x1``, ``NOR2x1``
address decode, write and read   9       ``AND4x1`` (bits 7, 5, 4, 3 zero), ``NOR3x1``
                                         (handshake), ``AND4x1`` (served), ``NOR3x1``
                                         (bits 2, 1 one, bit 6 zero), ``NAND2x1``,
                                         ``INVx1``, ``NOR2x1``, ``OR2x2``, ``AND2x2``
read-back into bits 3:0          8       ``INVx1``, ``AO21x1``
bank enables                     20      ``OR2x2`` a pair, ``AND2x2`` a bank
================================ ======= ===============================================

Each flop keeps its bit and gives it inverted at ``QN``. The sixteen ``AND2x2``
sit between each bank's enable logic and the ``ENA`` pin of its clock gate,
so that an enable is ``(valid_s1 & adapt_copy & ~adapt_hold[q]) | ~core_rst_n``
as in the patched RTL. The read-back ORs the register into the holding
register's input for a read of 0x06, where the released decode gives 0.
Reset, scan enable and clock come from the branch of their trees nearest to
each new cell.

Each new cell replaced fill. A site was taken only where no kept net's
access via lands and, for a flop, no kept M2 wire crosses. The 53 fill cells
on those sites were removed, and 63 new fill cells close the gaps.

Routing
-------

The global router followed the edits incrementally. The 91 nets that gained
or lost a pin (49 new, 42 kept) lost their wires, and the detailed router
routed them, keeping every other net's wiring. The clock roots' non-default
rules (default width, double spacing) took their layers' own spacing while
the router worked and got theirs back after it, so that the router's later
passes, which mend markers, did not take the release's roughly 90
clock-to-rail markers for work (sign-off's ``routing`` check also holds
those nets to the LEF's spacing). The router's marker count went from 550 after its first pass
to 14, 2 and 0 after the next three, and none of them lay on a kept net.
The nets with a rule had their wires put back from copies made before
routing, since the router writes them again with other flags on their pin
vias.
Fill was lifted for the routing and put back unchanged.

The DEF of the result against release 1.0's (``scripts/eco_route_diff.py``)::

    nets before 29227, after 29276
    nets new 49, removed 0, with other wiring 42 (clock nets 1)
    nets routed again by the ECO 91, other nets with other wiring 0 (clock nets 0)
    clock net with other wiring: clknet_leaf_39_clk_regs

The only clock net with other wiring is the leaf that the four flops joined.
No clock buffer moved.

Results
-------

The stage ran on the tile of run r2, which rebuilt release 1.0's tile with
the same DEF, GDS and views. Sign-off of ``axc_tile_eco`` (``signoff run
signoff/axc_tile_eco.toml -j 6 --record``, commit ``ec42f67`` with the ECO
views then copied into ``views/axc_tile_eco/``)::

    SIGNOFF PASS axc_tile_eco: 30 passed; not applicable: macros, antenna, levels, record

``frozen`` passed with the four flops as the only exception (no start cell
removed or moved; the nine cells that the swap resized are not counted), and
the ECO's goals passed: 49 cells added (at most 120), 91 nets routed again
(at most 95), setup +5.1 ps and hold +6.7 ps (at least 0 and 5 ps). The
three project faults of the ECO configuration were caught, the wrong-pair
fault among them.

============================== =================== ===================
figure                         release 1.0 (r2)    ECO (e1)
============================== =================== ===================
setup, ``func`` at SS          +5.5 ps             +5.1 ps
setup, ``shift`` at SS         +265.7 ps           +233.0 ps
hold, ``func`` and ``shift``   +6.8 ps             +6.7 ps
at FF
power (sign-off workload)      15.357 mW           15.368 mW
static IR drop, ``VDD``        0.286% (2.00 mV)    0.285% (2.00 mV)
placed cells                   29,086              29,135
SLVT share                     10.70%              10.71% (3,120 cells)
clock skew, ``clk`` at SS      46.2 ps             46.1 ps
wire length                    146,815 um          147,709 um
scan chain 5, flops            296                 300
other chains, flops            296 (0, 2), 297     unchanged
                               (1, 3, 4, 6, 7), 89
                               (8)
============================== =================== ===================

Figures of both columns are sign-off's (``report.json`` of the tile's
release run in r2 and of the ECO run), except the SLVT share
(``make check-vt-share``) and the chain lengths (``make check-scan-shift``
on each database, chain 5 not inverted in both). Before the swap the ECO
tile had +5.0 ps of setup at SS in the flow's own report, and the swap took
nine cells to SLVT (the buffers ``place3427`` and ``place2639`` and seven
logic cells), +5.1 ps after it. Sign-off's synthesis of the patched RTL, which
``equiv`` compares with the ECO netlist, has 27,274 cells against 28,182 for
the released RTL; the layout keeps the released netlist and adds 49 cells.

The ECO tile's views against release 1.0's (``scripts/compare_views.py``, all
4,066 arcs of each view, none missing or added), the largest change a
corner, with and without the derates:

======== ========================= ===========================
corner   latest, larger            earliest, smaller
======== ========================= ===========================
SS       +6.33 ps (+6.33 nominal)  -2.68 ps (-2.77 nominal)
TT       +4.04 ps (+4.04)          -1.85 ps (-2.03)
FF       +2.92 ps (+2.92)          -1.30 ps (-1.42)
======== ========================= ===========================

The largest moves are clock-to-output arcs of ``host_out[142]`` and
``ctl_out[5]``; why those paths moved was not traced. The LEF is identical
to release 1.0's. An earlier clock-to-output arc at FF takes from the
array's hold margin (+2.1 ps on the views, +2.0 ps flat in shift, run r1), so
the array must be signed off again on these views; that run
(``axc_array_eco``, ``make eco-array-gds``, ``make eco-checks``) has not been
made yet.

.. image:: e1_tile_eco_cells.png

The ECO tile by unit, as in the release picture, with the 49 new cells in
yellow with black outlines (``make tile-unit-picture
UNIT_PICTURE_MARK=adapt_hold``).

What failed on the way
----------------------

- With detailed routing left to run to convergence and the clock roots'
  rules as they were, its fourth pass routed 39 clock nets again. The
  release's routing, read back, shows about 90 spacing markers between the
  clock roots' wires, which carry a rule of double spacing, and the rails or
  cells beside them; the kit's rules and sign-off's deck pass them (run r1,
  ``routing``, ``drc``), and from the fourth pass on the router mends
  markers by routing the nets near them again. The stage then stopped after
  three passes (0 to 2), which left one M3 spacing marker beside ``VSS`` on
  ``_00435_``, the ``QN`` net of ``address[6]`` (20 loads), which had lost
  its wires for a pin of the decode; sign-off's ``routing`` failed on it.
- Routing that net again with the same guides, in up to three rounds, gave
  the same marker each time, and with a routing blockage over the marker's
  area the same marker, a new short on M2 and twice the router's marker
  count; that try was stopped.
- A decode that took bit 6 true from the inverter that the release already
  drives from that ``QN`` (``AND4x1`` and ``NOR3x1`` in place of ``AND5x1``
  and ``NOR2x1``) left 11 markers on five routed nets after three passes,
  and was dropped; the stage stopped on them with its own error, which is
  how a marker on a routed net is now refused (``make test-eco-markers``
  reads a report excerpt and a cut report).
- With the rules taken off the clock nets while routing, the router ran to
  no marker (550, 14, 2, 0) and routed only the ECO's nets, but wrote the 38
  ruled nets again as wires of the default rule, the same shapes with other
  flags, which sign-off counted as 38 more nets routed again (129, over the
  goal of 95). With the rules kept on the nets at their layers' spacing, the
  router still wrote new flags on their pin vias (124). The stage now puts
  back copies of those 38 wires, made before routing, and sign-off counts
  the 91 nets that the ECO routed.
- The decaps that fill adds after routing stand under kept clock wires. Left
  in place they gave the router further markers, so fill is lifted while it
  routes.
- New flops on sites with kept M2 wires across them left shorts at their pins
  after the incremental passes; flops now take only sites with free M2.
- The first run took the register's reset from the synchronizer's output, 70
  um away, and the reset pins reached 441 ps of slew at SS (limit 320 ps).
  Reset, scan enable and clock now come from the nearest branch.
- Cells named like their output nets broke Yosys and the SPEF reader in
  sign-off (45 nets read as unrouted). New cells are named ``u_eco_*``.
