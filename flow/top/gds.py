import re
import sys

import pya

# the kit's layer map and units, with every cell of the DEF an empty cell to be filled from the cell layouts
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# cell layouts
for path in cells.split():
    layout.read(path)

# the partitions' own layouts; their kit cells and vias carry the same names and shapes as the top's, so
# a cell of the same name is replaced rather than added to
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in blocks.split():
    layout.read(path, block_options)

# library cells that the design leaves unused
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# a cell that is still empty has no layout; only the macros that the kit ships without one may stay so
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    sys.exit(f"no layout for {', '.join(missing)}")
print(f"empty cells allowed: {', '.join(empty) or 'none'}")

layout.write(output)
print(f"wrote {output}: {len(list(top.each_child_cell()))} cells under {top.name}")
