include = ["signoff/ppe_tracker.limits.toml", "signoff/ppe_tracker_design.toml"]

# The tracker's final layout is its base layers with the STALL_COUNT patch.
[files]
synth = "build/tracker/synth.v"
def = "build/tracker/final.def"
gds = "build/tracker/final.gds"

[frozen]
start = "build/tracker_base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The patch's registers are spare flops, already on the clock tree and the scan chains, and its logic is new cells placed among the base cells, none of which moves; fill is taken out for the new cells and placed again. The metal-only route on spare cells alone missed timing (signoff/pending)."
