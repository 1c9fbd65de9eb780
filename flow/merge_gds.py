import os
import sys

import pya

layout_def = os.environ["GDS_DEF"]
target = os.environ["GDS_OUT"]

technology = pya.Technology()
technology.load(os.environ["KIT_LAYER_MAP"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (os.environ["KIT_TECH_LEF"].split() + os.environ["KIT_CELL_LEFS"].split()
                    + os.environ["KIT_MACRO_LEFS"].split() + os.environ["GDS_BLOCK_LEFS"].split())
# cells come from their own GDS below, not from LEF shapes
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
for source in os.environ["KIT_CELL_GDS"].split() + os.environ["GDS_BLOCKS"].split():
    layout.read(source)

# the cell libraries bring every cell, so all but the design's own tree go
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Only the memories may stay empty: the kit ships no layout for them.
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.is_empty() and not cell.name.startswith("fakeram"))
if missing:
    sys.exit("no layout for " + ", ".join(missing[:10]))
# no time stamps, so that a rebuild from the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"gds: {target} with {layout.cells()} cells")
