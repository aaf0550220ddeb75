include = "signoff/uakari_crw.limits.toml"
design = "design.json"

[files]
synth = "build/synth/uakari_crw.v"
def = "build/uakari_crw.final.def"
gds = "build/uakari_crw.final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uakari_crw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uakari_crw_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

# POWER
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
