import os
import sys

import pya

# inputs come as klayout -rd variables: in_file, out_file, top_cell

# The merge reads whole cell libraries, and the cells that the design does not
# use stay behind as extra top cells. Only the design's own tree is delivered.
layout = pya.Layout()
layout.read(in_file)
top = layout.cell(top_cell)
if top is None:
    print(f"{in_file} has no cell {top_cell}")
    sys.exit(1)
used = set(top.called_cells()) | {top.cell_index()}
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
for index in unused:
    layout.delete_cell(index)

os.makedirs(os.path.dirname(out_file), exist_ok=True)
layout.write(out_file)
print(f"wrote {out_file}: {top_cell} and the {len(used) - 1} cells below it, "
      f"{len(unused)} unused library cells left out")
