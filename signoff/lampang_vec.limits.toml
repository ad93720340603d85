# lampang_vec: cluster top level, partitions as hardened blocks
kind = "block"
kit = "asap7"
cells = 38000          # twice the top's own estimate of 19,000

[limits]
ir_drop_pct = 2.0      # top's share of the 3% drop limit; the partition holds 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# north edge: sequencer
[[timing.port]]
name = "sq_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# south edge: load-store unit
[[timing.port]]
name = "ls_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

# west edge: configuration ring, 40% of the ring period
[[timing.port]]
name = "ring_in*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out*"
modes = ["func", "shift"]
output_pct = [0.0, 40.0]

# sustained throughput, listed elements per 1,000 cycles
[[goal]]
figure = "bench_ew_elems_per_kcycle"
min = 6000

[[goal]]
figure = "bench_gather_elems_per_kcycle"
min = 4000
