include = ["signoff/ppe_top.limits.toml", "signoff/ppe_top_design.toml"]
name = "ppe_top-narrowed"

[files]
synth = "build/narrow/synth.v"
def = "build/narrow/final.def"
gds = "build/narrow/final.gds"

# The narrowed revision is the base top laid out again with the east edge 20 um
# further west. It keeps the base's ports, logic and pin order. Its outline,
# partition places and east pin positions move by design, and its own layout
# stages place, stitch the scan chains and route it afresh, so the netlist,
# placement and clock tree are not kept cell for cell.
[frozen]
start = "build/top/final.def"
keep = ["ports", "logic", "pin_order"]
reason = "a late change of the outline on the signed-off base top: the east edge gives back 20 um, every west and south pin stays where the base has it, and the partitions are the same signed-off views"
