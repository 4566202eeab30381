include = ["signoff/salamis_dlm.limits.toml", "signoff/salamis_dlm.common.toml", "signoff/salamis_dlm.release.toml"]
design = "design.json"

[files]
synth = "build/synth/synth.v"
def = "build/layout/final.def"
gds = "build/layout/salamis_dlm.gds"
