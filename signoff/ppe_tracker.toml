include = ["signoff/ppe_tracker.limits.toml", "signoff/ppe_tracker_design.toml"]

[files]
synth = "build/tracker/synth.v"
def = "build/tracker/final.def"
gds = "build/tracker/final.gds"
