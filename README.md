# Viking-AXC

Viking-AXC is the alien-crosstalk noise-predictive canceller of a twelve-port
10GBASE-T PHY. For each port it predicts the crosstalk noise on the four pairs
from earlier symbols, subtracts it from the equalized samples, undoes the link
partner's Tomlinson-Harashima precoding by a wrap modulo 32 and slices to the
nearest odd PAM16 level, adapting its predictor by sign-error LMS. It is
implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one logic-only tile,
`axc_tile`, placed twelve times in one row, and the array top `axc_array`
with the ring master, twelve sequencers and the control bus.

![routed tile, run t06](runs/t06_tile_routed.png)

## Status

No release has been made yet. Both levels are signed off from one build:
`make signoff SIGNOFF_RECORD=--record` ran in one piece on a fresh clone of
commit `4a6afc3` with an empty `build/` and `HOME` (run s02, 200 minutes). It
gave SIGNOFF PASS at `axc_tile` (29 checks passed) and at `axc_array` (30
checks passed), with the die-area goals of the frozen outlines in and
`signoff/pending` empty, and every project check passed in the same run.
`runs/signoff.csv` was recorded by that run. The RTL is frozen at commit
`fddb503`. Later commits add the hand-off, the array's own views and the
documents; the views script was split into a shared part and still writes
the tile's views byte for byte, and `make handoff HANDOFF_RUN=s02` built the
hand-off of run s02. Every figure below comes from run s02 unless another run
is named (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz | tile +5.5 ps setup at SS, +6.8 ps hold at FF; array +149.6 ps, +7.2 ps; flat array +5.5 ps setup at SS, +6.4 ps hold at FF | s02 |
| ring clock | 200 MHz | met at both levels in sign-off and flat timing | s02 |
| scan shift | 100 MHz | shift mode met at both levels and in flat timing (hold +3.6 ps at FF); all nine chains shift through the tile and the whole array | s02 |
| uncertainty, derates | 30 ps setup, 8 ps hold, 5% | in every SDC; the tile's views carry the tile's own 5% in their check arcs | s02 |
| array port budgets | samples 400, decisions 400, host 550/500, events 500, ring 2250 ps | met in sign-off, with no wider flow budget on any port | s02 |
| cells per tile | about 26,000 | 28,182 synthesized, 29,086 placed and routed | s02 |
| outline | tile 6,570 um2, array 107,030 um2 at most | tile die 69.120 x 95.040 um (6,569.2 um2, core 57.85%); array die 962.064 x 111.240 um (107,020 um2) | s02 |
| tile shape | 1.4:1 | 1.378 (core 67.392 x 92.880 um) | s02 |
| signal layers | tile M1 to M6, array to M7 | tile routed on M2 to M6, array to M7, no violation | s02 |
| chained pins | east pin on its west partner's track and layer | 283 pairs aligned | s02 |
| clock insertion, skew | 350 ps tile, 595 ps array; 80 and 100 ps | tile at most 212.8 ps, skew 46.7 ps; flat array at most 420.3 ps, skew 60.9 ps (`clk`) and 58.2 ps (`ring_clk`) at SS | s02 |
| SLVT share | at most 32% | 10.70% of the tile's cells | s02 |
| static IR drop | 0.8% tile, 2.2% array | tile 0.28% (VDD) and 0.29% (VSS); array 1.54% and 1.39% | s02 |
| latency | at most 5 cycles | 5 cycles | bench |
| throughput | one symbol a cycle a port | 1000 symbols per 1,000 cycles | bench |
| Liberty views | within 10 ps of the extracted tile at SS, TT and FF | 1,348 arcs within 10 ps at each corner, with the derates (views with the tile's variation) and without (nominal views); no hold arc more than 1 ps optimistic | s02 |

## Known weaknesses

- A Liberty view cannot match the tile both with and without derates, since
  its setup and hold arcs are constants that the derates of a top leave
  alone. The views for the specification's derates are pessimistic by up to
  24.5 ps at SS when timed without derates, and the nominal views are
  optimistic at the derates (run c04). Each set must be used as named.
- All of the array's hold buffers are `BUFx2_ASAP7_75t_R`, the slowest
  flavour, so the threshold ECO cannot slow them; a hold miss on them would
  need new buffers and wires, which the ECO does not write.
- The tile's worst setup paths have 5.5 ps (decision loop) and 6.1 ps (LMS
  update) at SS; sizing the scan flops after the scan swap did not move them
  (run t06).
- The tile views' setup and hold arcs are single values taken with no slew
  at the tile's pins. In the array those pins see up to 220 ps (`scan_en`),
  so timing of the array on the views, sign-off's included, is optimistic on
  setup there, never on hold. Flat timing of the array, which `make signoff`
  checks, is not affected. The array's own views (`make array-views`) inherit
  the error and fail `make check-views-array` at every corner, on `host_in`
  and `scan_en` (setup up to 29.8 ps optimistic at SS, run c05). That check is
  not part of `make signoff`.
- Changing the array's flow SDC or the tile's views while the array flow runs
  makes it start again from synthesis (run a05).
- Two mutants of the core-side arming logic (`axc_ring_core.v` lines 53 and
  56) are not told apart at the ports at the specified clocks: one is
  equivalent in the RTL, the other shows only with `clk` well above 1.25 GHz.
  No test kills them.
- The bench's ready-window check leaves 1 to 2 `clk` cycles of margin.
- Synthesis merges the `dec_level` flops with `dec_soft` bits 9:6, so one flop
  drives two output pins.
- The kit's RVT FF SIMPLE library has XOR and XNOR arcs that the SS one lacks
  (STA-1111 warnings in every two-corner session).

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD
flow scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, OpenSTA,
Yosys, Verilator, Icarus Verilog and KLayout. The test command is `make ci`,
which `.ci/run` calls after installing what is missing. It runs three parts
side by side, each with its own log in `build/ci/`, printed in turn at the
end:

- `signoff run --only lock,design,bench,mutants,coverage` on both levels, at
  6 threads;
- the four-state reset simulation, and its refusal of a clock gate whose
  enable lacks the reset;
- the tile through global placement at 8 threads with its checks
  (unconstrained endpoints, constraints that match nothing, unconnected
  supplies) and the floorplan check with its three bad cases and the array's
  outline bad case; then the gate-level shift through the nine chains of the
  placed tile and the SLVT share, each refusing a bad case, beside the tile's
  views from that placement; then the array's synthesis and
  `signoff run --early` on both levels.

`.ci/run` took 10 min 9 s on a clean clone of commit `0ce0cf1` with an empty
`HOME`, while the project checks of another run used part of the machine.

`build/` holds every result and is not committed. Main targets:

| target | result |
|---|---|
| `make tile-place tile-report` | placed tile, timing and congestion reports, picture |
| `make tile-final` | routed tile and its GDS (clock tree, repair, routing, threshold ECO) |
| `make tile-views` | the routed tile's LEF and Liberty at SS, TT and FF, with and without the tile's variation, one session a corner |
| `make place-array`, `make grt-array` | array placed and at global route on the tile's views |
| `make final-array` | array routed, with its threshold ECO on flat timing and its GDS |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, then the project's checks |
| `make handoff HANDOFF_RUN=name` | `build/handoff/<level>/`: GDS, LEF, Liberty at SS, TT and FF, netlist with scan, SPEF of each corner, SDC of each mode, and `build/handoff/MANIFEST` with sizes, checksums, commit and run |
| `make array-views`, `make check-views-array` | the array's own LEF and Liberty, and their check against flat timing of the extracted array |
| `make ci` | the CI checks above |

`make signoff` runs the project's own checks after the two sign-off runs
(`make -k signoff-checks`): the four-state reset simulation, the scan shift
through the tile and through the whole array, the SLVT share, the floorplan,
frozen outlines and pin alignment, clock insertion and skew of the tile and of
the flat array at SS, TT and FF, flat timing of the array with the twelve tile
netlists and their SPEF in both modes at SS and FF, and the tile's views
against the extracted tile at each corner with and without the derates. Each
of these checks has a bad case that it must refuse (`make test-check-...`).
Their misses stand in `signoff/pending` under keys without a colon.

The tile's hand-off views are committed in `views/axc_tile/` (LEF, and
Liberty at SS, TT and FF in both sets). Every sign-off run of the tile checks
that they equal the ones that the flow writes.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review |
| `rtl/` | Verilog, one module a file |
| `tb/` | self-checking array testbench, reset simulation bench |
| `model/` | bit-exact reference model and its vector generator |
| `constraints/` | SDC for `func`, `shift` and the flow, each level |
| `flow/` | ORFS configurations and hook scripts |
| `designs/`, `signoff/` | sign-off configuration, with the locked limits |
| `views/` | the tile's committed hand-off views, written by the flow |
| `scripts/` | project checks |
| `tests/cases/` | vectors, bad cases and project faults for the checks |
| `runs/` | run table, run records and pictures |
