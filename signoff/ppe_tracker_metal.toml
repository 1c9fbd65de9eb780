include = ["signoff/ppe_tracker.limits.toml", "signoff/ppe_tracker_design.toml"]
name = "ppe_tracker-metal"

# A late change on the tracker's final layout, put on spare cells alone and routed
# in the metal and via layers (make tracker-patch ECO_MODE=spares). The synthesis is
# that of the changed RTL (make tracker-patch-synth).
[files]
synth = "build/tracker_eco/synth.v"
def = "build/tracker_eco_spares/final.def"
gds = "build/tracker_eco_spares/final.gds"

[frozen]
start = "build/tracker/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "A metal-only ECO: the patch takes spare cells of the base layers and changes only wires and vias."
