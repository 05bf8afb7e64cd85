include = "signoff/ffbp_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/ffbp_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffbp_engine_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
