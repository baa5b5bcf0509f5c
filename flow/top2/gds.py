# GDS of the routed two-lane top: the DEF's wiring with the standard cells' own layouts and the lane's
# GDS, merged by KLayout
import glob
import os
import re
import sys

import pya

platform = platform_dir  # noqa: F821 (given by klayout -rd)

# The platform's layer map and reader settings, with the LEFs the layout was made with. The reader takes
# a relative LEF path from the DEF's folder, so the lane's abstract is named by its absolute path: without
# it the lane was a shell of no size, and the mirrored copy landed one lane width to the west.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(lef_dir, name + ".lef") for name in macro_cells.split()] + [os.path.abspath(lane_lef)]  # noqa: F821

# Cells are read as empty shells named after their FOREIGN entry, and filled from the cells' GDS below.
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)  # noqa: F821
top = layout.top_cell()

for library in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(library)

# The lane's own GDS fills the lane's shell. It carries its own copies of the kit's cells, which replace
# the ones read above instead of adding their shapes a second time.
lane_options = pya.LoadLayoutOptions()
lane_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(lane_gds, lane_options)  # noqa: F821

# The SRAM macros have no layout in the kit and stay empty, as in the platform's own flow. Any other
# empty cell means a missing library.
empty_allowed = re.compile("|".join(macro_cells.split()))  # noqa: F821
missing = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        missing.add(cell.name)
if missing:
    sys.exit("cells without a layout: " + " ".join(sorted(missing)))

# Only the design's own tree is written, without the unused library cells
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_out, save)  # noqa: F821
print("wrote %s: top %s, %d cells" % (gds_out, top.name, len(list(top.each_child_cell()))))  # noqa: F821
