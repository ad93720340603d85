# vec_part: two lanes, their collectors and four register banks; placed four times
kind = "block"
kit = "asap7"
cells = 50000          # twice the partition's estimate of 25,000

[limits]
ir_drop_pct = 1.0      # partition's share of the 3% drop limit; the top holds 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
