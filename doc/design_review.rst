Viking-AXC design review
========================

The architecture plan was reviewed against the requirements before design work
started, by working concrete cases through it. Every fault that could be shown
with a failing case is listed below with the fix taken into the specification
and the test or run that covers it. A second set of cases, found later by
reading the plan, is listed after the first. No requirement was eased by any
fix.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Symbols k to k+3, a gap, then k+4. When k+4 reaches S2 the noise
       register holds n(k+3), but its lag-two operand is n(k+2). A loop copy
       of the noise register alone cannot give it, so the first symbol after
       every gap is wrong and the error spreads through history and LMS.
     - high
     - The loop side keeps the previous noise value too, and a 2:1 select
       driven by the registered S3 valid bit picks the lag-two operand. The
       select is inside the loop's timing budget.
     - testbench runs ``line`` (four in five), ``gaps`` (two seeds) and
       ``vectors`` (model vectors offered with gaps), all checked symbol by
       symbol against the reference models. Project fault
       ``r1_lag_two_select`` in the tile's sign-off configuration, caught by
       the bench's ``line`` run
   * - R2
     - The sample joins the carry-save tree before the prediction is
       truncated, which gives floor(x - p) where x - floor(p) is required.
       With x = 1.0 and p = 2^-11 the soft output is 31/32 instead of 1.0.
     - medium
     - A constant row of 2^-5 - 2^-11 joins the tree. The noise estimate is
       the sample minus the unwrapped decision, which equals the residual
       plus the truncated prediction.
     - the model's ``model_truncation`` vectors (a directed symbol at x = 1.0,
       p = 2^-11, and many symbols with fraction bits below 2^-5) in the
       ``vectors`` run
   * - R3
     - The workload offers samples from reset release. Reset
       synchronization and the five-cycle latency leave at most 995 decisions
       in the first 1,000-cycle window, so ``bench_symbols_per_kcycle`` fails
       for a correct design.
     - medium
     - Windows are counted for each port from its first ``dec_valid`` after
       reset to the decision of the last offered sample.
     - the ``workload`` run's ``FIGURE symbols_per_kcycle`` line, and the
       ``bubble`` run, which checks that one inserted bubble gives 999
   * - R4
     - A gate-level run from a random start holds ``rst_n`` low. Reset
       clears the valid bits, the coefficient banks' clock gates close, and
       the accumulators keep their random start values.
     - high
     - Every clock-gate enable includes its domain's synchronous reset, and
       each reset pin stays low for at least two edges of its clock.
     - sign-off gatesim from random starts and all ones; the four-state
       reset simulation; the ``core_reset`` run, with a reset at every phase
       of the line pattern. Project fault ``r4_bank_gate_without_reset`` in
       the array's sign-off configuration, caught by the four-state reset
       simulation
   * - R5
     - A ring read is in its handshake when ``rst_n`` alone falls. The core's
       reset clears the held word and the acknowledge, so the node can load a
       mix of old and cleared bits and send it as a good reply.
     - high
     - The holding register has no reset and loads only on a served request.
       ``rst_n`` clears only the acknowledge, ``armed`` and ``ready``, and the
       node answers not-ready while the core is in reset.
     - the ``core_reset`` run (reset at several offsets inside a read, and a
       read in the first ring cycle after reset) and sign-off ``crossings``
   * - R6
     - At the slow corner one carry-save level costs about 90 ps. S1 at three
       lags would reduce 24 rows to two and S2 15 rows with Booth, the operand
       select and the encoder fanout, each about 64 ps over the cycle, while
       S3 has about 250 ps unused.
     - high
     - S1 hands S2 at most six rows and S2 hands S3 four. The split is derived
       again from placed timing at the chosen order.
     - placed slow-corner timing of the tile at three and at two lags, with
       the worst loop paths (run records t02 and t03), and the routed tile's
       sign-off, which passes setup with +5.6 ps after its threshold ECO
       (run t05)
   * - R7
     - The first outline of 62 um by 87 um at 58% holds 3,128 um2, which
       leaves less than the smallest allowed cell for most of the 26,000 cells.
     - high
     - The outline is computed by the floorplan script from the counted cell
       area after scan.
     - the trial netlist's cell count and the floorplan script's utilization
       figure (run records t01 and t03: 57.83% at 65.232 um by 92.880 um)
   * - R8
     - ``ring_clk`` entering at the west must reach the last tile about
       845 um away, which takes the top's share of insertion over 250 ps and
       the total over 595 ps.
     - medium
     - ``ring_clk`` enters at the south centre beside ``clk`` with a trunk of
       the same shape. Only the ring data pins stay at the west.
     - the clock insertion and skew script on both clocks at every corner,
       on the flat netlist of both routed levels: at most 416.1 ps of
       insertion, skew 65.3 ps for ``clk`` and 52.1 ps for ``ring_clk`` at SS
       (run a09; 468.3 ps and 100.5 ps, 0.5 ps over, before the trunks' spacing
       rule, runs c03 and s01)
   * - R9
     - One feed point per bump at a 50 um pitch gave 2.7% drop at
       1.6 W/mm2, against an array share of 2.0%.
     - medium
     - Each bump feeds the M9 straps at points spread under its 16 um pad.
       The limit is shared as 0.8% in the tile and 2.2% in the array.
     - sign-off ``ir`` at both levels, with the bump map in the array's power
       sources: 0.35% in the tile (run t05); 2.99% in the array with single
       M9 straps (run a03), 1.54% with pairs (run a04)

Two cases were left to the specification rather than counted as faults. The
number of outstanding ring requests is settled as one, enforced by the ring
master (case S1 below). The scan stitching must not end a chain on the first
stage of a synchronizer, which the specification states as a rule of the scan
script.

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - Replies from two tiles collide on the return path. A read of tile 11
       leaves the master in ring cycle 0 and its reply reaches tile 0's return
       register in cycle 29. A read of tile 0 sent in cycle 22 needs the same
       register in cycle 29, and one reply is lost.
     - high
     - One request is outstanding on the whole ring. The master drops a
       request that arrives before the previous reply and flags ``overrun`` in
       the next reply. The west port's rule is stated in the interface
       description.
     - the ``ring`` run (a second request before the reply is dropped and
       flagged, and the next reply carries ``overrun``). Project fault
       ``s1_second_outstanding_request`` in the array's sign-off
       configuration, caught by the bench's ``ring`` run
   * - S2
     - ``rst_n`` may be low for two ``clk`` edges, about 2 ns, while the node
       samples the core's state every 5 ns, so a short core reset can pass
       unseen. If the core then serves the still-high request again it
       reloads the holding register while the node takes it; if it waits for
       a new rising request, the node waits forever.
     - high
     - The core's ``ready`` flag stays low for 16 cycles after its reset ends,
       so the node sees every reset. The core serves a request only when
       armed, and is armed only after it has seen the request low. The node
       answers not-ready when ``ready`` is low at arrival or falls while it
       waits.
     - the ``core_reset`` run: two-cycle resets at several offsets inside a
       read; on every tile a reset that falls while the node waits for the
       acknowledge (status 1 required), and reads timed 13 or 14 cycles and
       23 cycles after the local reset ends (status 1, then status 0 with the
       exact value). Project fault ``s2_unseen_core_reset`` in the tile's
       sign-off configuration, caught by the bench's ``core_reset`` run

Findings from the closing runs
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - A top timed with the tile's views at the specification's derates
       reads hold up to 12.1 ps and setup up to 31.3 ps better than the
       extracted tile at SS, since the derates scale the views' delay arcs
       but not their setup and hold arcs. The array made up for it with hold
       budgets 30 ps and 20 ps beyond the specification's on the samples and
       events.
     - high
     - The views for timing at the derates carry the tile's own variation in
       their check arcs, and nominal views serve timing without derates.
       Both carry the 320 ps slew limit on inputs and the capacitance limit
       on outputs. The array's flow SDC is back on the specification's hold
       budgets.
     - the views check at SS, TT and FF with and without the derates, and
       its hold-optimism bad case (runs c04 and t06); the array's hold on the
       specification's budgets, +7.2 ps in sign-off and +6.4 ps flat at FF
       (run a10)
   * - C2
     - The views give each output one clock-to-output arc, from the latest
       path, which a top also takes for the earliest. The earliest path of
       the same register is up to 21.8 ps shorter at SS, so hold on the
       chained buses between tiles reads optimistic.
     - high
     - Each output has a second arc for its earliest path.
     - the views check on the earliest path of every output (runs c04 and
       t06)
   * - C3
     - The scan flops stayed in the don't-use list after the scan swap, so
       no repair could size a scan flop on a slow path.
     - low
     - Scan flops are barred only in synthesis; repair and the ECOs may size
       them after the swap.
     - the tile's setup after routing, with the worst path: +5.5 ps at SS
       with 62 scan flops sized, against +5.6 ps (run t06)
   * - C4
     - The floorplan scripts computed each outline from the netlist, so a
       netlist change moved the die, and the array's plan with it.
     - medium
     - Both outlines are frozen as the figures derived at RTL freeze, and the
       floorplan check refuses any other die or core at either level.
     - the floorplan check at both levels and its two outline bad cases
       (runs t06 and a10)
   * - C5
     - The views give each setup and hold arc at no input slew, so a top that
       drives a pin slowly reads setup optimistic there. The array's own
       views failed their check against flat timing at every corner, up to
       29.8 ps optimistic on setup at ``scan_en`` and the host bus.
     - high
     - Check arcs are tables against the input's transition, 0 to 320 ps, and
       hold arcs carry a guard (5 ps in the tile's views, 2 ps in the
       array's) for the lumped pin load and the clock pins' slew in the
       array, which the views do not model.
     - the views check of both levels at SS, TT and FF with and without the
       derates (runs c06 and r1)

Findings on the ADAPT_HOLD change
---------------------------------

The change request for release 1.1 and the new text of the specification and
the interface description were read against the released layout and bench
before the patches were written. Each finding is covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - Detailed routing of the routed tile with fresh guides for every net
       took every net again while the old wires stayed (868,740 violations in
       the first iteration of run t05). A rerouted neighbour or clock net can
       use up the tile's 5.5 ps of setup margin.
     - high
     - The global router follows the edits incrementally, only the nets that
       gain or lose a pin lose their wires, and the detailed router keeps
       every net that still has its wiring. New cells go only where fill
       stood, with no access via of a kept net beside them and few M2 wires
       over them.
     - the ECO run record: nets with other wiring than release 1.0's, by
       DEF, with the clock nets among them
   * - E2
     - The frozen check counts a removed or moved start cell and a new sink
       of the clock tree as a change, so an ECO that replaces fill and adds
       flops fails it, while a broad exception would hide a real move.
     - medium
     - The ECO configuration names each exception with its reason: the four
       new flops as sinks of the tree. No start cell is removed or moved:
       the new cells take fill sites, whose fill the check does not count,
       and the cells that the threshold-voltage swap resizes keep their
       place and footprint, which the check passed without an exception
       (run e1), so nothing else is named.
     - ``frozen`` in the ECO tile's sign-off
   * - E3
     - The core-side cycle in which a write of ``ADAPT_HOLD`` is served is
       visible at no port, so a port-level bench cannot tell whether an
       update in that cycle followed the old or the new value.
     - medium
     - The specification states the rule (the update in the serve cycle
       follows the value before the write). An assertion on the core side
       checks it in every RTL run, and the port-level run sweeps the write
       across a window of serve cycles so that the meeting occurs.
     - the bench run ``adapt_hold`` with the core-side assertion
   * - E4
     - The interface check reads ``rtl/``, which stays at release 1.0, while
       the interface description gives release 1.1, so the check either
       fails on ``ADAPT_HOLD`` or passes without seeing it. Its bad case puts
       ``ERR_CONFIG`` at 0x06, where ``ADAPT_HOLD`` now is.
     - medium
     - The check reads the released RTL with the ECO patches, probes
       ``ADAPT_HOLD`` on its own register, and the bad case uses 0x07.
     - ``make check-interface`` and its four bad cases
   * - E5
     - The array's hold margin is +2.1 ps on the tile's views and +2.0 ps in
       flat shift timing (run r1). A boundary arc of the ECO tile that moves
       by a few ps can break it.
     - high
     - The ECO tile's boundary arcs are compared with release 1.0's view for
       view, and the array is signed off again on the ECO tile's views and
       netlist, with an ECO stage of its own if its boundary timing moves.
     - the views comparison in the ECO run record; sign-off of
       ``axc_array_eco``
   * - E6
     - The specification defines a register write only as applied in the
       cycle in which the core side serves it (``ERR_CONFIG``). For
       ``ADAPT_HOLD`` that leaves open whether an update applied in the same
       cycle follows the old or the new value.
     - medium
     - The register holds the new value from the cycle after the serve
       cycle, so an update in the serve cycle follows the old value. The
       interface description lists the case among the requests that meet.
     - the bench run ``adapt_hold`` with the core-side assertion
   * - E7
     - A hold set while ``adapt`` is 0, and the resets of one domain alone,
       were not stated for the new register.
     - low
     - An update needs both ``adapt`` and a clear hold bit, and the register
       keeps its value whatever ``adapt`` is. ``rst_n`` clears it and
       ``ring_rst_n`` does not.
     - the bench run ``adapt_hold``: a hold written while ``adapt`` is 0,
       ``rst_n`` alone with a hold set, ``ring_rst_n`` alone during a write
