include = "signoff/merino_slice_compact.limits.toml"
design = "designs/merino_slice_compact.json"

[files]
synth = "build/compact/merino_slice/synth/merino_slice.v"
def = "build/compact/merino_slice/final/merino_slice.def"
gds = "build/compact/merino_slice/final/merino_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/merino_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merino_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# slice port budgets, taken from the top's
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rsp_valid", "rsp_data*", "scan_out*"]
output_pct = [0.0, 50.0]
