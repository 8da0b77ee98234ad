# GDS merge of a routed level

import os
import sys

import klayout.db as db

def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_FILE"]
lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
cell_gds = os.environ["GDS_CELLS"].split()
block_gds = os.environ.get("GDS_BLOCKS", "").split()
empty_pattern = os.environ.get("GDS_ALLOW_EMPTY", "fakeram")

# Take the layer map and LEF/DEF options from the platform's technology
technology = db.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Cell layouts of the kit and of the blocks stand in for their LEF views
macro_layouts = []
for path in cell_gds:
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)
options.lefdef_config.macro_layouts = macro_layouts
# Take every macro from the layouts above, never from its LEF view; the abstract of a block has
# no FOREIGN statement, and an SRAM without a layout stays an empty cell
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {top.name} from {def_file}")

# Fill each block's empty cell from its own GDS; the kit's cells in it are already there and
# are kept, so that every cell stands once
for path in block_gds:
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, block_options)
    print(f"gds: block layout from {path}")

# Leave the macros that have no layout empty, as black boxes, and stop on any other LEF view
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.bbox().empty():
        continue
    found = any(other.has_cell(cell.name) for other in macro_layouts)
    if found:
        continue
    if cell.name.startswith(empty_pattern):
        cell.clear_shapes()
        continue
    if cell.name.startswith("VIA") or cell.name.startswith("via"):
        continue
    if cell.child_instances() == 0 and not cell.is_proxy():
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)

layout.write(out_file)
print(f"gds: {out_file}")
