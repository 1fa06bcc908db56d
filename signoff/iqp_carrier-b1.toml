# Carrier partition, revision B1: the saturation ECO on the routed A0 database
include = "signoff/iqp_carrier.limits.toml"
name = "iqp_carrier-$rev"
design = "build/$rev/designs/iqp_carrier-$rev.json"

[vars]
rev = "b1"

# The ECO database; synth is the patched RTL synthesised again, for the equivalence check
[files]
synth = "build/$rev/iqp_carrier/1_synth.v"
odb = "build/iqp_carrier-$rev/6_final.odb"
gds = "build/iqp_carrier-$rev/6_final.gds"

# Metal-only change: spare cells are rewired where they stand
[frozen]
start = "build/iqp_carrier/6_final.odb"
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
sdc = ["constraints/iqp_carrier_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqp_carrier_shift.sdc"]

# Macros: typical-only fakeram views, with the project's own simulation models
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan is stitched after placement; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

# Port budgets of the partition, as in A0, since the ECO adds nothing to the grant loop
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["word_grant"]
modes = ["func"]
input_ns = [0.0, 0.518]

[[timing.port]]
name = ["word_ready", "word_data*"]
modes = ["func"]
output_ns = [0.0, 0.7184]

[[timing.port]]
name = ["s_tdata*", "s_tvalid", "s_tuser", "s_tlast"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["s_tready"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["cfg_ready", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["cfg_valid", "cfg_addr*", "cfg_data*", "status*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
