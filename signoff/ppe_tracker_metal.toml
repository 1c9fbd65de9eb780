include = ["signoff/ppe_tracker.limits.toml", "signoff/ppe_tracker_design.toml"]
name = "ppe_tracker-metal"

# The STALL_COUNT patch on spare cells alone, routed in the metal and via layers
# (make tracker-eco ECO_MODE=spares). It misses setup (signoff/pending) and is not
# the released layout.
[files]
synth = "build/tracker/synth.v"
def = "build/tracker_spares/final.def"
gds = "build/tracker_spares/final.gds"

[frozen]
start = "build/tracker_base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "A metal-only ECO: the patch takes spare cells of the base layers and changes only wires and vias."
