include = "signoff/merino_top_compact.limits.toml"
design = "designs/merino_top_compact.json"

[files]
synth = "build/compact/merino_top/synth/merino_top.v"
def = "build/compact/merino_top/final/merino_top.def"
gds = "build/compact/merino_top/final/merino_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/merino_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merino_top_shift.sdc"]

[[macro]]
name = "merino_slice"
lef = "build/compact/merino_slice/abstract/merino_slice.lef"
gds = "build/compact/merino_slice/final/merino_slice.gds"
lib = { slow = "build/compact/merino_slice/abstract/merino_slice_SS.lib", typical = "build/compact/merino_slice/abstract/merino_slice_TT.lib", fast = "build/compact/merino_slice/abstract/merino_slice_FF.lib" }
report = "build/signoff/merino_slice_compact/report.json"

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

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and passes the two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"


# scan ports carry no mission data in func
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 42.0]
output_pct = [0.0, 45.0]

# pipeline ports keep their budgets while the chains shift
[[timing.port]]
name = ["req_ready*"]
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["req_*"]
modes = ["shift"]
input_pct = [0.0, 42.0]

[[timing.port]]
name = ["rsp_*"]
modes = ["shift"]
output_pct = [0.0, 45.0]
