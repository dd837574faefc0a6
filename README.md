# Viking-AXC

Viking-AXC is the alien-crosstalk noise-predictive canceller of a twelve-port
10GBASE-T PHY. For each port it predicts the crosstalk noise on the four pairs
from earlier symbols, subtracts it from the equalized samples, undoes the link
partner's Tomlinson-Harashima precoding by a wrap modulo 32 and slices to the
nearest odd PAM16 level, adapting its predictor by sign-error LMS. It is
implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one logic-only tile,
`axc_tile`, placed twelve times in one row, and the array top `axc_array`
with the ring master, twelve sequencers and the control bus.

![routed tile by unit, run r1](runs/r1_tile_units.png)

The routed tile of release 1.0 (69.1 um by 95.0 um) by unit: decision loop in
vermillion, LMS banks in blue, host-bus register in green, ring node with its
registers and error-power counters in purple, clock and scan cells in black,
fill and taps in grey. The marks on the edges are the pins.

![routed array, run r1](runs/r1_array_routed.png)

The routed array of release 1.0 (962 um by 111 um): tile outlines in dark
grey, tile pins in green, the top's cells in blue, clock wires in red and the
M7 to M9 straps in pale violet (`make array-picture`).

## Release 1.0.1

Release 1.0.1 is commit `7724395` (run r2). It keeps the layout of release
1.0 and corrects its hand-off, which now loads without this machine's
sign-off tool: SDCs with the port delays resolved to numbers, one a level,
mode and corner; one SPEF a level, since the kit's one RC set serves SS, TT
and FF; a manifest that names a clean commit; and `make check-handoff-load`,
which times each level, mode and corner from the hand-off alone in plain
OpenSTA. On a fresh clone of the commit, with an empty `build/` and `HOME`,
`make signoff SIGNOFF_RELEASE=--release` was run in one piece: both levels
passed sign-off under the release bars (`SIGNOFF PASS`, 30 checks at
`axc_tile` and 31 at `axc_array`, the locked limits and the record of run r1
compared), and every project check passed, the array's views at every
corner included. The array views' bad case and `make handoff
HANDOFF_RUN=r2` were still running when this was written (records in `runs/r2_release_1_0_1.rst`),
so release 1.0.1 is not yet complete. The DEF and GDS of both levels and
the tile's views equal release 1.0's by content checksum, so release 1.0's figures below stand, and
nothing was recorded.

## Release 1.0

Release 1.0 is commit `0f4ed3f` (run r1). On a fresh clone of it, with an
empty `build/` and `HOME`, `make signoff` built both levels to GDS and passed
every project check, the views of both levels included. Its sign-off step
stopped at once, since `signoff` takes `--record` and `--release` only in
runs of their own, so each level was then signed off with `--record` and
again with `--release`, and `make handoff` built the hand-off (records in
`runs/r1_release_1_0.rst`). The recording runs gave SIGNOFF PASS at both
levels (29 checks at `axc_tile`, 30 at `axc_array`), and so did the release
runs, which also compared the recorded figures (30 and 31 checks). Nothing is
pending, and `runs/signoff.csv` is the record of run r1. Later commits add the
report of the tiles' clock pin arrivals and change the documents, records and
the sign-off make file, whose two passes now do what was done by hand; none
changes what the flow builds.

| target | specification | release 1.0 |
|---|---|---|
| core clock | 1.0 GHz | tile +5.5 ps setup at SS, +6.8 ps hold at FF; array +136.3 ps, +2.1 ps; flat array +5.5 ps setup at SS, +4.8 ps hold at FF |
| ring clock, scan shift | 200 MHz, 100 MHz | met at both levels and flat (shift hold +2.0 ps at FF); the nine chains shift through the tile and the whole array |
| uncertainty, derates | 30 ps setup, 8 ps hold, 5% | in every SDC and in the views' check arcs |
| array port budgets | samples 400, decisions 400, host 550/500, events 500, ring 2250 ps | met in sign-off |
| cells per tile | about 26,000 | 28,182 synthesized, 29,086 placed and routed |
| outline | tile 6,570 um2, array 107,030 um2 at most | 6,569.2 um2 (core 57.85%, 1.378:1); 107,020 um2 |
| chained pins | east pin on its west partner's track and layer | 283 pairs aligned |
| clock insertion, skew | 350 ps tile, 595 ps array; 80 and 100 ps | tile 212.8 ps, 46.7 ps; flat array 429.4 ps, 67.5 ps at SS |
| SLVT share | at most 32% | 10.70% of the tile's cells |
| static IR drop | 0.8% tile, 2.2% array | tile 0.28% (VDD) and 0.29% (VSS); array 1.54% and 1.39% |
| latency, throughput | at most 5 cycles, a symbol a cycle a port | 5 cycles, 1000 symbols per 1,000 cycles (bench) |
| Liberty views | within 10 ps of the extracted block at SS, TT and FF | tile 1,348 and array 3,276 arcs at each corner, with and without the derates; no hold arc over 1 ps optimistic |

## Open items

- The views leave the clock pins' slew out of their arcs. Hold arcs carry a
  guard for it (5 ps in the tile's views, 2 ps in the array's), and the
  array's latest clock-to-output arcs were up to 5.6 ps optimistic at SS.
  The array's own sign-off hold, on the tile's views, is +2.1 ps.
- All of the array's hold buffers are `BUFx2_ASAP7_75t_R`, so the threshold
  ECO cannot slow them.
- Two mutants of the core-side arming logic (`axc_ring_core.v` lines 53 and
  56) are not killed: one is equivalent, the other shows only with `clk` above
  1.25 GHz. The bench's ready-window check leaves 1 to 2 cycles of margin.
- Synthesis merges the `dec_level` flops with `dec_soft` bits 9:6, so one flop
  drives two output pins.

- Release 1.1 (the tile register `ADAPT_HOLD`, made as an ECO on the
  released tile) is not released yet. Its RTL, model and bench changes are
  patches in `eco/`, and the function groups of both ECO configurations pass
  in `make ci`. The ECO tile signs off (`SIGNOFF PASS axc_tile_eco`, run e1,
  `runs/e1_adapt_hold_eco.rst`), with boundary arcs up to 6.3 ps later at SS
  and 1.3 ps earlier at FF than release 1.0's. Not yet run: the sign-off of
  the array around the ECO tile (`axc_array_eco`), the project's checks on
  the ECO levels (`make eco-checks`), the release run of one commit with all
  four configurations, and the hand-off of 1.1.

The integration notes (`doc/integration.rst`, section Open weaknesses) give
the first four with their figures and runs.

## Building and hand-off

The project needs the machine's `signoff` command (the sign-off), OpenROAD
flow scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, OpenSTA,
Yosys, Verilator, Icarus Verilog and KLayout. The test command is `make ci`,
which `.ci/run` calls after installing what is missing: sign-off's function
groups on both levels, the four-state reset simulation of both releases'
RTL, the interface check against release 1.1's RTL (the released RTL with
the ECO patches), the ECO stage's reading of router markers, and the tile through global placement with its layout
checks, views and `signoff run --early` on both levels, each check with its
bad cases, and the same function groups on release 1.1's ECO
configurations. On a clean clone of commit `57794ea` with an empty `HOME` it
took 43 minutes while a release run and other work loaded the machine; commit
`4d0737a`, without the ECO groups, took 13.6 minutes on a machine of its own.

| target | result |
|---|---|
| `make tile-final`, `make final-array` | each level routed to GDS in `build/` |
| `make signoff` | both levels from a clean checkout to GDS, release 1.1's ECO on the routed tile and the array's GDS around it, `signoff run` on all four configurations (`axc_tile`, `axc_array`, `axc_tile_eco`, `axc_array_eco`), then every project check on both releases; `SIGNOFF_RECORD=--record` and `SIGNOFF_RELEASE=--release` add the record and the release bars |
| `make eco-source`, `make eco-tile`, `make eco-array-gds`, `make eco-checks`, `make eco-handoff HANDOFF_RUN=name` | release 1.1: the ECO patches applied to copies of `rtl/`, `tb/` and `model/` in `build/eco/source`, the scripted ECO on the release's routed tile with its finish and views, the array's GDS with the ECO tile, the project's checks on the ECO levels, and the hand-off of 1.1 |
| `make handoff HANDOFF_RUN=name` | `build/handoff/<level>/` and `build/handoff/MANIFEST`, then `check-handoff-load` and its bad cases |
| `make check-views`, `make check-views-array` | each level's views against its extracted layout |
| `make array-clock-pins`, `make tile-unit-picture`, `make array-picture` | the tiles' clock pin arrivals, the pictures of the routed tile and array |

The hand-off of each level holds its GDS and DEF, LEF, Liberty at SS, TT and
FF (a set for the specification's derates and a nominal set), the netlist
with scan, one SPEF (the kit has one RC set, which serves every corner) and
an SDC for each mode (`func`, `shift`) and corner, with the port delays as
numbers against the clock ports. The manifest lists every file with its size,
SHA-256 and content checksum, the commit and the run, and compares the layout
and the tile's views with release 1.0's (`runs/r1_checksums.txt`). A hand-off
from a checkout with changes is refused. `make check-handoff-load` times each
level, mode and corner from the hand-off alone in plain OpenSTA, with the
checkout and the sign-off tool's files hidden, and compares the worst slacks
with sign-off's (within 1 ps).
The integration notes say how to place, clock, power, reset, scan and time the
block. The tile's views are also committed in `views/axc_tile/`, and every
sign-off run of the tile checks that the flow rebuilds them unchanged.

`doc/` holds the specification, the interface description, the integration
notes and the design review. `rtl/`, `tb/`, `model/`, `constraints/`, `flow/`,
`signoff/`, `scripts/` and `tests/cases/` hold the design, testbenches,
reference model, SDC, flow, sign-off configuration, checks and their cases,
and `runs/` the run records.
