# Carrier partition: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size about 27,000 cells; synthesis settings alone move it by half.
cells = 54000

[limits]
# 3% per rail for the whole block, shared 1.5% here and 1.5% at the top.
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_128x64 = 4.0

# One block of seven words every 48 core_clk cycles with the input never stalled.
[[goal]]
figure = "bench_cycles_per_block"
max = 48
