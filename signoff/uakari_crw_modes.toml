# MODES
[[mode]]
name = "func"
sdc = ["constraints/uakari_crw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uakari_crw_shift.sdc"]

