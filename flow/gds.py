"""Stream the final DEF to GDS with the platform's layer map, standard cells as instances."""

import glob
import os
import sys

import klayout.db as db

build = os.environ["FLOW_BUILD"]
platform = os.environ["PLATFORM_DIR"]
top = os.environ["DESIGN_TOP"]
definition = os.path.join(build, "final.def")
stream = os.path.join(build, "final.gds")

# The platform's technology carries the layer map, with pins on datatype 251 and labels on 2.
# Its LEF paths would count from the DEF's folder, so every LEF is named here by its full path.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")]

layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(top).cell_index()

# The DEF reader draws each cell from its LEF. Those drawings are cleared and the kit's
# layouts read in their place, so that every cell is an instance of its own GDS. The vias
# the reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for library in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(library)

# Only the design's own tree is written
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAMs have no layout in the kit and stay empty black boxes; any other empty cell is an error
errors = 0
for cell in result.each_cell():
    if cell.name != top and cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

result.write(stream)
print(f"wrote {stream}, {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)
