include = ["signoff/salamis_dlm.limits.toml", "signoff/salamis_dlm.common.toml"]
design = "design.json"

[files]
synth = "build/synth/synth.v"
def = "build/layout/final.def"
gds = "build/layout/salamis_dlm.gds"
