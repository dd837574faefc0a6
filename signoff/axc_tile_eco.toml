include = "signoff/axc_tile.limits.toml"
design = "designs/axc_tile_eco.json"

# the ECO's layout, and the patched RTL through the tile's own synthesis for equiv
[files]
synth = "build/eco/axc_tile_synth/results/asap7/axc_tile/base/1_2_yosys.v"
odb = "build/axc_tile/results/asap7/axc_tile/eco/6_final.odb"
gds = "build/axc_tile/results/asap7/axc_tile/eco/6_final.gds"

# everything of release 1.0 that the ECO must keep
[frozen]
start = "build/axc_tile/results/asap7/axc_tile/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_ring_core.adapt_hold[0]$_SDFFE_PN0P_", "u_ring_core.adapt_hold[1]$_SDFFE_PN0P_",
          "u_ring_core.adapt_hold[2]$_SDFFE_PN0P_", "u_ring_core.adapt_hold[3]$_SDFFE_PN0P_"]
reason = "the four flops of ADAPT_HOLD are new sinks of the clk tree, on the leaf nearest to them; no clock cell moved or changed"

# goals set from the change before it was made: 49 cells and the fill that closes their
# gaps, the 90 nets that gain or lose a pin, and no loss of the release's margins beyond
# a few ps
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "nets_rerouted"
max = 95

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# tile port budgets, derived from the array's in the specification, section Tile port budgets
[[timing.port]]
name = "smp_*"
input_ns = [0.0, 0.43]

[[timing.port]]
name = "dec_*"
output_ns = [0.0, 0.43]

[[timing.port]]
name = "host_in*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "host_out*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ctl_in*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "ctl_out*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in*"
input_ns = [0.0, 2.6]

[[timing.port]]
name = "ring_ret_in*"
input_ns = [0.0, 2.6]

[[timing.port]]
name = "ring_out*"
output_ns = [0.0, 2.6]

[[timing.port]]
name = "ring_ret_out*"
output_ns = [0.0, 2.6]

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/axc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/axc_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and the nine chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets at the pins, released through the tile's own reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core.ack", "u_ring_core.ready", "u_ring_node.request"]
reason = "request, acknowledge and ready of the handshake between the ring node and the core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.hold"]
to = ["u_ring_node.reply_data"]
reason = "read data held in the core until the request falls; the node loads it only once the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address", "u_ring_node.write", "u_ring_node.write_data"]
reason = "address, write flag and write data held by the node from before the request rises until the synchronized acknowledge falls; the core acts on them only when the synchronized request is high"

[[coverage.exclude]]
module = "axc_ring_node"
text = ["default: begin"]
reason = "the state register only ever holds the six encoded states, so no input reaches the default arm"

[[fault]]
name = "r1_lag_two_select"
patch = "tests/cases/r1_lag_two_select.patch"
build = "make eco-source"
fails = "bench:run/test=line"

[[fault]]
name = "s2_unseen_core_reset"
patch = "tests/cases/s2_unseen_core_reset.patch"
build = "make eco-source"
fails = "bench:run/test=core_reset"

# the committed views of the ECO tile are the ones that the ECO stage writes
[[rebuilt]]
committed = "views/axc_tile_eco/*.lib"
built = "build/abstract/axc_tile_eco/*.lib"

[[rebuilt]]
committed = "views/axc_tile_eco/axc_tile.lef"
built = "build/abstract/axc_tile_eco/axc_tile.lef"

[[fault]]
name = "adapt_hold_wrong_pair"
patch = "tests/cases/adapt_hold_wrong_pair.patch"
build = "make eco-source"
fails = "bench:run/test=adapt_hold"
