include = [
    "signoff/uakari_crw.limits.toml",
    "signoff/uakari_crw_common.toml",
    "signoff/uakari_crw_modes.toml",
    "signoff/uakari_crw_1_1.toml",
]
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

# FROZEN RELEASE 1.0 LAYOUT
# Ports, pins and outline are kept, and so is every placed cell but those that the ECO
# removes: the registers and clock gate that the patch drops, the old logic of the
# changed endpoints, and a clock buffer and a hold buffer left on their nets.
[frozen]
start = "build/uakari_crw.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "u_regs.recover*",
    "u_core_regs.holdoff*",
    "u_core_regs.u_gate_handshake.*",
    "clkbuf_0_u_core_regs__0142_",
    "hold16164",
    "u_core_regs._0868_",
    "u_core_regs._0881_",
    "u_core_regs._0882_",
    "u_core_regs._0883_",
    "u_core_regs._0884_",
    "u_core_regs._1223_",
    "u_core_regs._1224_",
    "u_core_regs._1225_",
    "u_core_regs._1226_",
    "u_core_regs._1227_",
    "u_core_regs._1228_",
    "u_core_regs._1229_",
    "u_core_regs._1230_",
    "u_core_regs._1382_",
    "u_core_regs.u_gate_read._02_",
    "u_regs._056_",
    "u_regs._059_",
    "u_regs._062_",
    "u_regs._063_",
    "u_regs._098_",
    "u_regs._099_",
    "u_regs._102_",
    "u_regs._103_",
    "u_regs.u_gate_control._03_",
    "u_regs.u_gate_control._04_",
]
reason = "the release 1.1 ECO of the register port removes the recovery count, the core's holdoff and the handshake clock gate, and replaces the logic of the endpoints whose function changed; the clock buffer drove only the removed gate's registers and the hold buffer only a replaced endpoint"

# ECO SIZE
# The patched synthesis has 20 cells in the changed endpoints' logic and 5 new
# registers, and the 1.0 synthesis 34 cells in what they replace. Each bound
# allows as many cells again for buffers and repair, no old cell may move or
# change size, and the rerouted nets allow four nets for each added or removed
# cell with the same again for neighbours that the router takes up.
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_removed"
max = 68

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 472
