# Top level: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic about 10,000 cells; synthesis settings alone move it by half.
cells = 20000

[limits]
# 3% per rail for the whole block, shared 1.5% here and 1.5% in each partition.
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["phy_clk"]
modes = ["func"]
period_ns = 2.857
uncertainty_ns = [0.008, 0.086]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["phy_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.086]

# Carrier streams from the DFE next door.
[[timing.port]]
name = ["car*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# PHY adapter.
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
output_ns = [0.0, 1.43]

# Scan chains, and every port in shift mode, at 30% of the tester's period.
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeregfile_128x64 = 4.0

# One slot word every core_clk cycle: a 256-word frame every 256 cycles.
[[goal]]
figure = "bench_cycles_per_frame"
max = 256
