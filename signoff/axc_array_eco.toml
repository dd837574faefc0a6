include = ["signoff/axc_array.limits.toml", "signoff/axc_array_power.toml"]
design = "designs/axc_array_eco.json"

# the array of release 1.0 around the ECO tile, its GDS merged again with the ECO tile's
[files]
synth = "build/axc_array/results/asap7/axc_array/base/1_2_yosys.v"
odb = "build/axc_array/results/asap7/axc_array/eco/6_final.odb"
gds = "build/axc_array/results/asap7/axc_array/eco/6_final.gds"

# everything of release 1.0's array that the tile's ECO must not change
[frozen]
start = "build/axc_array/results/asap7/axc_array/base/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[macro]]
name = "axc_tile"
lef = "build/abstract/axc_tile_eco/axc_tile.lef"
gds = "build/axc_tile/results/asap7/axc_tile/eco/6_final.gds"
report = "build/signoff/axc_tile_eco/report.json"
lib = { slow = "build/abstract/axc_tile_eco/axc_tile_slow.lib", typical = "build/abstract/axc_tile_eco/axc_tile_typical.lib", fast = "build/abstract/axc_tile_eco/axc_tile_fast.lib" }

# budgets the locked list leaves to the project: scan ports, and every port in shift,
# where the SDC keeps the functional figures at the 10 ns period
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "trn_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "host_in*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "host_out*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/axc_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/axc_array_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_tile_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops head the chains, which are stitched after global placement; with scan_en low the tile's scan flops take their data inputs and read no scan_in pin, so the rewired inputs of u_tile_0 are held too"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_tile_*"]
reason = "the resets reach each tile's own reset synchronizers inside the hardened tile, which the tile's crossings check judges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets at the pins, released through the top's own reset synchronizers"

[[coverage.exclude]]
module = "axc_ring_node"
text = ["default: begin"]
reason = "the state register only ever holds the six encoded states, so no input reaches the default arm"

[[fault]]
name = "s1_second_outstanding_request"
patch = "tests/cases/s1_second_outstanding_request.patch"
build = "make eco-source"
fails = "bench:run/test=ring"

# gatesim would need the patched RTL synthesised and laid out again, so the four-state reset
# simulation of release 1.1's RTL (the ECO patches applied), judges this one
[[fault]]
name = "r4_bank_gate_without_reset"
patch = "tests/cases/reset_x_gate_without_reset_eco.patch"
command = "make eco-check-reset-x"
says = "unknown dec_level"
