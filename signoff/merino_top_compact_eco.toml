include = "signoff/merino_top_compact.limits.toml"
design = "designs/merino_top_compact_eco.json"

[files]
synth = "build/compact/merino_top/synth/merino_top.v"
def = "build/compact/eco/merino_top/final/merino_top.def"
gds = "build/compact/eco/merino_top/final/merino_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/merino_top_func.sdc", "eco/clock_uncertainty.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/merino_top_shift.sdc"]

[[macro]]
name = "merino_slice"
lef = "build/compact/eco/merino_slice/abstract/merino_slice.lef"
gds = "build/compact/eco/merino_slice/final/merino_slice.gds"
lib = { slow = "build/compact/eco/merino_slice/abstract/merino_slice_SS.lib", typical = "build/compact/eco/merino_slice/abstract/merino_slice_TT.lib", fast = "build/compact/eco/merino_slice/abstract/merino_slice_FF.lib" }
report = "build/signoff/merino_slice_compact_eco/report.json"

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


# The round changed no cell, so the layout is the base's own, and the check takes
# the base's netlist as its start, since it refuses one equal to the final layout.
[frozen]
start = "build/compact/merino_top/final/merino_top.v"
keep = ["ports", "netlist", "logic", "clock_tree"]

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

# the revision's own period
[[goal]]
figure = "period_ns"
max = 1.000
