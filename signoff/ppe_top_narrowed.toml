include = ["signoff/ppe_top.limits.toml", "signoff/ppe_top_design.toml"]
name = "ppe_top-narrowed"

[files]
synth = "build/narrow/synth.v"
def = "build/narrow/final.def"
gds = "build/narrow/final.gds"

# The narrowed revision is the base top laid out again with the east edge 20 um
# further west. It keeps the base's ports and the edge and order of every pin.
# Its outline, partition places and east pin positions move by design. Its own
# layout stages stitch the top's scan chains again by location, so each scan
# flop's scan input differs from the base's and the logic is not kept; nor are
# the placement and clock tree, which are laid afresh.
[frozen]
start = "build/top/final.def"
keep = ["ports", "pin_order"]
reason = "a late change of the outline on the base top: the east edge gives back 20 um, every west and south pin stays where the base has it, the partitions are the same signed-off views, and the scan chains are stitched again for the new placement"
