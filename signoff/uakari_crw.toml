include = ["signoff/uakari_crw.limits.toml", "signoff/uakari_crw_common.toml"]
design = "design.json"

[files]
synth = "build/synth/uakari_crw.v"
def = "build/uakari_crw.final.def"
gds = "build/uakari_crw.final.gds"
