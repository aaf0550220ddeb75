include = [
    "signoff/uakari_crw_1200.limits.toml",
    "signoff/uakari_crw_common.toml",
    "signoff/uakari_crw_1_1.toml",
]
name = "uakari_crw_1200-recovery"
design = "build/grade_1200_recovery/eco/design.json"

[files]
synth = "build/grade_1200_recovery/synth/uakari_crw.v"
def = "build/grade_1200_recovery/uakari_crw.final.def"
gds = "build/grade_1200_recovery/uakari_crw.final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uakari_crw_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uakari_crw_1200_shift.sdc"]

# HAND-OFF VIEWS
# Release 2.2's committed views, the chain file among them, must equal the
# ones that make handoff builds from its layout.
[[rebuilt]]
committed = "views/1200_recovery/uakari_crw.lef"
built = "build/grade_1200_recovery/handoff/uakari_crw.lef"

[[rebuilt]]
committed = "views/1200_recovery/uakari_crw_*.lib"
built = "build/grade_1200_recovery/handoff/uakari_crw_*.lib"

[[rebuilt]]
committed = "views/1200_recovery/scan_chains.tsv"
built = "build/grade_1200_recovery/scan_chains_cts.tsv"

# DROP-IN FOR RELEASE 2.1
# Release 2.2 is a new layout of release 2.1's sources, so no cell is kept,
# but the top must be able to take it in place of 2.1 without change.
[frozen]
start = "build/grade_1200/metal/uakari_crw.final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 replaces release 2.1 in the same place at the top, with the same ports, pin shapes, pin order and outline"
