include = [
    "signoff/uakari_crw_1200.limits.toml",
    "signoff/uakari_crw_common.toml",
    "signoff/uakari_crw_1_1.toml",
]
name = "uakari_crw_1200-reset"
design = "build/grade_1200_recovery/metal/design.json"

[files]
synth = "build/grade_1200_recovery/metal/synth/uakari_crw.v"
def = "build/grade_1200_recovery/metal/uakari_crw.final.def"
gds = "build/grade_1200_recovery/metal/uakari_crw.final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uakari_crw_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uakari_crw_1200_shift.sdc"]

# HAND-OFF VIEWS
# The committed views of release 2.3 are those of the ECO'd layout.
[[rebuilt]]
committed = "views/1200_reset/uakari_crw.lef"
built = "build/grade_1200_recovery/metal/handoff/uakari_crw.lef"

[[rebuilt]]
committed = "views/1200_reset/uakari_crw_*.lib"
built = "build/grade_1200_recovery/metal/handoff/uakari_crw_*.lib"

[[rebuilt]]
committed = "views/1200_reset/scan_chains.tsv"
built = "build/grade_1200_recovery/metal/scan_chains.tsv"

# FROZEN RELEASE 2.2 LAYOUT
# A metal-only change: every cell keeps its master, place and orientation, fill,
# taps and ties included, and the wires and vias from V5 up are as released, so
# that only the masks of M1 to M5 and the vias below M5 are made again.
[frozen]
start = "build/grade_1200_recovery/uakari_crw.final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.3 mends the register port's start and operation load with spare cells of the released 2.2 layout, so only the masks of M1 to M5 and the vias below M5 may change"

# ECO SIZE
# No cell is added, removed, resized or moved. The edit makes 4 new nets and
# changes 7 nets of the layout (the four that the new gates read, the inverted
# request that the start term no longer reads, and the tie nets of the 2 spare
# groups that it uses), 11 in all; the bound allows as many again for
# neighbours that the router moves.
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

[[goal]]
figure = "nets_rerouted"
max = 22
