include = ["signoff/ppe_top.limits.toml", "signoff/ppe_top_design.toml"]
name = "ppe_top-base"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"
