include = ["signoff/uakari_crw.limits.toml", "signoff/uakari_crw_common.toml"]
name = "uakari_crw-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/uakari_crw.v"
def = "build/eco/uakari_crw.final.def"
gds = "build/eco/uakari_crw.final.gds"

# HAND-OFF VIEWS
# The committed views are those of the ECO's layout, and must equal the ones that
# make handoff builds from it.
[[rebuilt]]
committed = "views/uakari_crw.lef"
built = "build/eco/handoff/uakari_crw.lef"

[[rebuilt]]
committed = "views/uakari_crw_*.lib"
built = "build/eco/handoff/uakari_crw_*.lib"

# CANCEL HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_cancel", "u_core_regs.u_cancel_sync.sync_out"]
reason = "the register reset's cancel and the core's return of it, each through a two-flop synchronizer"
