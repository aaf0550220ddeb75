include = [
    "signoff/uakari_crw_1200.limits.toml",
    "signoff/uakari_crw_common.toml",
    "signoff/uakari_crw_1_1.toml",
]
design = "build/grade_1200/eco/design.json"

[files]
synth = "build/grade_1200/synth/uakari_crw.v"
def = "build/grade_1200/uakari_crw.final.def"
gds = "build/grade_1200/uakari_crw.final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uakari_crw_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uakari_crw_1200_shift.sdc"]

# HAND-OFF VIEWS
# The grade's committed views must equal the ones that make handoff builds
# from its layout.
[[rebuilt]]
committed = "views/1200/uakari_crw.lef"
built = "build/grade_1200/handoff/uakari_crw.lef"

[[rebuilt]]
committed = "views/1200/uakari_crw_*.lib"
built = "build/grade_1200/handoff/uakari_crw_*.lib"

# DROP-IN FOR RELEASE 1.1
# The grade is a new layout of release 1.1's sources, so no cell is kept, but
# the top must be able to swap the two grades without change.
[frozen]
start = "build/eco/uakari_crw.final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade replaces release 1.1 in the same place at the top, with the same ports, pin shapes, pin order and outline"
