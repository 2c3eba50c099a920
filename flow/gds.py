import glob
import os
import re
import sys

import pya

# TECHNOLOGY
# The platform's KLayout technology carries the layer map from DEF layers to
# GDS layers. Its LEF paths count from the DEF's folder, so they are given
# here in full instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [path for path in globals().get("macro_lefs", "").split() if path]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells drawn from LEF are emptied and filled from the cells' own GDS, and
# from the macros' when there are any.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
streams = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
streams += [path for path in globals().get("macros", "").split() if path]
for stream in streams:
    layout.read(stream)

# Only the design's own tree is written.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
# The kit's memories have no layout at all, so they stay empty by name.
hollow = globals().get("hollow", "")
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != design
         and not (hollow and re.fullmatch(hollow, cell.name))]
orphans = [cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    print("gds: cells without layout: " + " ".join(empty + orphans))
    sys.exit(1)
output.write(gds)
print(f"gds: {gds}, {sum(1 for _ in output.each_cell())} cells, {len(streams)} streams merged")
