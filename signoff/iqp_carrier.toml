include = "signoff/iqp_carrier.limits.toml"
design = "designs/iqp_carrier.json"

[files]
synth = "build/iqp_carrier/1_synth.v"
odb = "build/iqp_carrier/6_final.odb"
gds = "build/iqp_carrier/6_final.gds"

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
