import os
import sys

import pya

# inputs come as klayout -rd variables
technology = pya.Technology()
technology.load(layer_map_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the cells keep their names from the DEF and take their shapes from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index()]
missing = [name for name in empty if not name.startswith("fakeram")]
# klayout exits 0 on SystemExit with a message, so the failure takes an explicit code
if missing:
    print(f"cells without layout: {', '.join(sorted(missing)[:10])}")
    sys.exit(1)
for cell in layout.each_cell():
    if cell.is_empty() and cell.name.startswith("fakeram"):
        print(f"note: {cell.name} has no layout in the kit and stays an empty cell")

# the kit's libraries bring every cell; only the design's own tree is kept
used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
    layout.delete_cell(index)

os.makedirs(os.path.dirname(out_file), exist_ok=True)
layout.write(out_file)
print(f"wrote {out_file}")
