include = ["signoff/uakari_crw.limits.toml", "signoff/uakari_crw_common.toml", "signoff/uakari_crw_modes.toml"]
design = "design.json"

[files]
synth = "build/synth/uakari_crw.v"
def = "build/uakari_crw.final.def"
gds = "build/uakari_crw.final.gds"

# POWER
# Each SRAM is modelled at exactly its specified power: the typical views
# are the kit's with their power tables at zero (make views), and the
# figures below are added per instance.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x64 = 2.0, fakeram7_64x28 = 0.5 }
