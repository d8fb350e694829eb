include = ["signoff/otoro_srg.limits.toml", "signoff/otoro_srg.common.toml"]
design = "design.json"

[files]
synth = "build/synth/otoro_srg.v"
def = "build/backend/final.def"
gds = "build/backend/final.gds"
