kind = "block"
kit = "asap7"
cells = 24000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "trn_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "host_in*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "host_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.25]

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_symbols_per_kcycle"
min = 1000

[[goal]]
figure = "die_area_um2"
max = 107030
