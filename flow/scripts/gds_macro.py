"""Write a macro's layout for merging into a level above it.

The merge reads every layout into one library, and a cell that two files
define takes the shapes of both. The partition's layout defines the kit's
standard cells, which the kit's layouts define again, and vias under the
names that the top's DEF gives its own vias: each standard cell and shared
via inside the partition was drawn twice, and one via of that name,
VIA_VIA45_1_2_58_58, is drawn with another M4 shape in the top than in the
partition, so sign-off's LVS found the partition's cell unlike its own
layout (run top-signoff-2). This clears the shapes of the kit's standard
cells (names ending in _ASAP7_75t_L, _R or _SL), which the kit's layouts
draw the same, and gives every other lower cell the macro's name as a
prefix, so that the merge draws each cell once and as the macro drew it.

Usage: gds_macro.py IN.gds OUT.gds CELL
"""
import re
import sys

import klayout.db as db

KIT_CELL = re.compile(r".*_ASAP7_75t_(L|R|SL)$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gds_macro.py IN.gds OUT.gds CELL")
    source, target, name = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(name)
    if top is None:
        sys.exit(f"{source}: no cell {name}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        sys.exit(f"{source}: top cells {tops}, expected only {name}")
    cleared = 0
    kit = 0
    renamed = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if KIT_CELL.match(cell.name):
            kit += 1
            for layer in layout.layer_indexes():
                cleared += cell.shapes(layer).size()
                cell.shapes(layer).clear()
        else:
            renamed.append(cell.name)
            cell.name = f"{name}_{cell.name}"
    if not kit:
        sys.exit(f"{source}: no standard cell of the kit under {name}")
    print(f"{name}: cleared {cleared} shapes of {kit} standard cells; "
          f"renamed {len(renamed)} other cells with the prefix {name}_: {' '.join(renamed)}")
    layout.write(target)


if __name__ == "__main__":
    main()
