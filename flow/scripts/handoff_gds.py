# ============================================================================
# handoff_gds.py : top GDS with its partitions as references
# ============================================================================
import sys

import klayout.db as db

source, target, partition = sys.argv[1:4]

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{source}: {len(tops)} top cells")

index = layout.cell_by_name(partition)
if index is None or layout.cell(index) is None:
    sys.exit(f"{source}: no cell {partition}")
block = layout.cell(index)

# The partition cell keeps its name and its placements, and loses its
# contents. Cells that only the partition used are dropped with them.
children = block.called_cells()
block.clear()
for child in children:
    if layout.is_valid_cell_index(child) and layout.cell(child).parent_cells() == 0:
        layout.cell(child).prune_cell()

layout.write(target)
print(f"{target}: top {tops[0].name}, {partition} placed "
      f"{sum(1 for _ in tops[0].each_inst() if _.cell_index == index)} times and left empty")
