include = "signoff/axc_tile.limits.toml"
design = "designs/axc_tile_eco.json"

[files]
synth = "build/eco/axc_tile/synth/axc_tile.v"
odb = "build/eco/axc_tile/6_final.odb"
gds = "build/eco/axc_tile/6_final.gds"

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
fails = "bench:run/test=line"

[[fault]]
name = "s2_unseen_core_reset"
patch = "tests/cases/s2_unseen_core_reset.patch"
fails = "bench:run/test=core_reset"

# the committed hand-off views are the ones that the flow writes
[[rebuilt]]
committed = "views/axc_tile/*.lib"
built = "build/abstract/axc_tile/*.lib"

[[rebuilt]]
committed = "views/axc_tile/axc_tile.lef"
built = "build/abstract/axc_tile/axc_tile.lef"
