"""Write a macro's layout for merging into a level above it.

The merge reads every layout into one library, and a cell that two files
define takes the shapes of both: the partition's layout defines the
standard cells and vias that the kit's layouts and the top's DEF define
again, so each of them was drawn twice inside the partition, and sign-off's
LVS found the partition's cell unlike its own layout. This clears the
shapes of each lower cell that the merge draws from elsewhere: the kit's
standard cells (names ending in _ASAP7_75t_L, _R or _SL), the vias of
the technology LEF and the vias that the level's DEF defines, each of
which the stream names VIA_ and the via's name. The macro's own cell and its other vias
keep theirs, so that the merge draws each cell once.

Usage: gds_macro.py IN.gds OUT.gds CELL LEVEL.def TECH.lef
"""
import re
import sys

import klayout.db as db

KIT_CELL = re.compile(r".*_ASAP7_75t_(L|R|SL)$")


def def_vias(path):
    """Names of the vias that a DEF's VIAS section defines."""
    names = set()
    inside = False
    seen = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIAS":
                inside = seen = True
            elif inside and words[:2] == ["END", "VIAS"]:
                return names
            elif inside and words[0] == "-":
                names.add(words[1])
    sys.exit(f"{path}: " + ("VIAS section not closed" if seen else "no VIAS section"))


def lef_vias(path):
    """Names of the vias that a technology LEF defines."""
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                names.add(words[1])
    if not names:
        sys.exit(f"{path}: no VIA in the technology LEF")
    return names


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: gds_macro.py IN.gds OUT.gds CELL LEVEL.def TECH.lef")
    source, target, name, level_def, tech_lef = sys.argv[1:]
    vias = {"VIA_" + via for via in def_vias(level_def) | lef_vias(tech_lef)}
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(name)
    if top is None:
        sys.exit(f"{source}: no cell {name}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        sys.exit(f"{source}: top cells {tops}, expected only {name}")
    cleared = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if not KIT_CELL.match(cell.name) and cell.name not in vias:
            continue
        for layer in layout.layer_indexes():
            cleared += cell.shapes(layer).size()
            cell.shapes(layer).clear()
    kept = [cell.name for cell in layout.each_cell()
            if cell.cell_index() != top.cell_index()
            and not KIT_CELL.match(cell.name) and cell.name not in vias]
    print(f"{name}: cleared {cleared} shapes of the kit's cells and of the vias that "
          f"{level_def} and {tech_lef} define; lower cells kept whole: {' '.join(kept) or 'none'}")
    layout.write(target)


if __name__ == "__main__":
    main()
