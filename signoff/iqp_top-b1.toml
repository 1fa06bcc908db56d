# Top level, revision B1: the mute ECO on the routed A0 database, with the B1 partition placed four times
include = "signoff/iqp_top.limits.toml"
name = "iqp_top-$rev"
design = "build/$rev/designs/iqp_top-$rev.json"
patience = 4

[vars]
rev = "b1"

# The ECO database; synth is the patched RTL synthesised again, for the equivalence check
[files]
synth = "build/$rev/iqp_top/1_synth.v"
odb = "build/iqp_top-$rev/6_final.odb"
gds = "build/iqp_top-$rev/6_final.gds"

# Metal-only change: the mute flops are spare flops already on a clock leaf and a chain
[frozen]
start = "build/iqp_top/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/iqp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqp_top_shift.sdc"]

# Hardened carrier partition of revision B1, placed four times
[[macro]]
name = "iqp_carrier"
lef = "build/iqp_carrier-$rev/views/iqp_carrier.lef"
gds = "build/iqp_carrier-$rev/6_final.gds"
lib = { slow = "build/iqp_carrier-$rev/views/iqp_carrier_SS.lib", typical = "build/iqp_carrier-$rev/views/iqp_carrier_TT.lib", fast = "build/iqp_carrier-$rev/views/iqp_carrier_FF.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "phy_rst_n"]
reason = "asynchronous resets, released through a two-flop synchronizer in each domain"
modes = ["func"]

# Output FIFO handshake (plan, "Output FIFO across the clocks"). Each signal is a register output that
# changes at most once per handshake step and is held until the other side answers; the 2-bit counts are
# Gray coded, so one bit changes a step. Each bit enters a two-flop iqp_sync in the other domain. The
# frame data cross inside the two-clock SRAM, whose read port is clocked by phy_clk. The names are the
# nets that enter the synchronizers, as the final netlist keeps them.
[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.u_read.u_sync_write_up.data_in", "u_out_fifo.u_read.g_sync_write_gray[*].u_sync.data_in"]
reason = "core_clk to phy_clk: link level and Gray frame count of the write side"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.read_up", "u_out_fifo.read_reset", "u_out_fifo.u_write.g_sync_read_gray[*].u_sync.data_in"]
reason = "phy_clk to core_clk: link level, reset report and Gray frame count of the read side"
