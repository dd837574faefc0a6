# Viking-AXC

Viking-AXC is the alien-crosstalk noise-predictive canceller of a twelve-port
10GBASE-T PHY. For each port it predicts the crosstalk noise on the four pairs
from earlier symbols, subtracts it from the equalized samples, undoes the link
partner's Tomlinson-Harashima precoding by a wrap modulo 32 and slices to the
nearest odd PAM16 level, adapting its predictor by sign-error LMS. It is
implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one logic-only tile,
`axc_tile`, placed twelve times in one row, and the array top `axc_array`
with the ring master, twelve sequencers and the control bus.

![placed tile, run t03](runs/t03_tile_placed.png)

The design is not signed off. Both levels have their clock trees and are
routed globally without overflow, each still missing setup by about 45 ps at
global route (runs t04 and a02); detailed routing, GDS and a whole sign-off
run are still to come. The
figures below come from the runs named in the table (records in `runs/`), made
on the RTL of commit 0a67672, and from the CI checks of the same commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz | tile placed WNS -32.1 ps, ideal clocks; -43.4 ps at global route; array -45.8 ps at global route (open) | t03, t04, a02 |
| ring clock | 200 MHz | tile placed, ring_clk group +173 ps | t03 |
| scan shift | 100 MHz | array placed, shift setup met | a01 |
| uncertainty, derates | 30 ps setup, 8 ps hold, 5% | in every SDC, early sign-off sdc passes | CI |
| array port budgets | samples 400, decisions 400, host 550/500, events 500, ring 2250 ps | in the SDC, early sign-off sdc passes; slack open | CI |
| cells per tile | about 26,000 | 26,982 synthesized at `PRED_LAGS` 2 | t01 |
| tile utilization, shape | 58%, 1.4:1 | 57.83%, 1.424 (core 65.232 x 92.880 um) | t03 |
| tile signal layers | M1 to M6 | M2 to M6 routed globally, no overflow | t03 |
| chained pins | east pin on its west partner's track and layer | held by the floorplan check | CI |
| array row, channels | one row, at most 10 um | one row, 8.208 um (die 936.144 x 111.240 um) | a01 |
| array signal layers | to M7 | M7 set as top layer | a01 |
| clock insertion, skew | 350 ps tile, 595 ps array; 80 and 100 ps | tile clk at most 184 ps, skew 19 ps at SS; array 528 ps (clk) and 544 ps (ring_clk) to the tile registers at SS, from views (flat check open) | c01, a02 |
| SLVT share | at most 32% | 11.0% of the tile's cells after the tree | t04 |
| static IR drop | 0.8% tile, 2.2% array | not run yet (open) | - |
| latency | at most 5 cycles | 5 cycles | bench |
| throughput | one symbol a cycle a port | 1000 symbols per 1,000 cycles | bench |
| Liberty views | within 10 ps of the extracted tile at SS, TT, FF | tree-stage views off by up to 30.7 ps on outputs at SS (open) | c01 |

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD
flow scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys,
Verilator, Icarus Verilog and KLayout. The test command is `make ci`, which
`.ci/run` calls after installing what is missing. It runs, in this order:

- `signoff run --only lock,design,bench,mutants,coverage` on both levels;
- the four-state reset simulation, and its refusal of a clock gate whose
  enable lacks the reset;
- the tile through global placement with its checks (unconstrained
  endpoints, constraints that match nothing, unconnected supplies) and the
  floorplan check, which must also refuse two bad cases;
- a gate-level shift through all nine scan chains of the placed tile and the
  SLVT share, each also shown refusing a bad case (a cut chain, a tile with
  half its cells swapped to SLVT);
- the tile's views from that placement, the array's synthesis, and
  `signoff run --early` on both levels.

`build/` holds every result and is not committed. Main targets:

| target | result |
|---|---|
| `make tile-place tile-report` | placed tile, timing and congestion reports, picture |
| `make tile-abstract` | tile LEF and Liberty (slow, fast), one session a corner |
| `make place-array` | placed array from the tile's views |
| `make route-array` | array with scan of the top, clock trunks and routing |
| `make tile-final` | routed tile and its GDS (clock tree, repair, routing) |
| `make tile-views` | the routed tile's LEF and Liberty at SS, TT and FF |
| `make grt-array`, `make final-array` | array at global route, and routed with its GDS |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, then the project's checks |
| `make ci` | the CI checks above |

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface description, design review |
| `rtl/` | Verilog, one module a file |
| `tb/` | self-checking array testbench, reset simulation bench |
| `model/` | bit-exact reference model and its vector generator |
| `constraints/` | SDC for `func`, `shift` and the flow, each level |
| `flow/` | ORFS configurations and hook scripts |
| `designs/`, `signoff/` | sign-off configuration, with the locked limits |
| `scripts/` | project checks |
| `tests/cases/` | vectors and bad cases for the checks |
| `runs/` | run table, run records and pictures |
