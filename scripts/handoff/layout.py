# ============================================================================
# layout.py : GDS of a hand-off read back in KLayout
# ============================================================================
import re
import sys
from xml.etree import ElementTree

import klayout.db as db

path, top_name, top_metal, width, height, layer_file = sys.argv[1:7]
references = sys.argv[7:]
failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL':8} {name:34} {detail}")
    failures += 0 if ok else 1


# Layers of the kit's layer table, with names such as "M1 drawing" where
# the table gives one
names = {}
for entry in ElementTree.parse(layer_file).getroot().iter("properties"):
    source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
    if source:
        words = (entry.findtext("name") or "").split()
        names[(int(source[1]), int(source[2]))] = tuple(words[3:5]) if len(words) >= 5 else ("", "")

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    verdict("GDS read", False, str(error).splitlines()[0])
    sys.exit(1)

tops = layout.top_cells()
verdict("GDS top cell", [cell.name for cell in tops] == [top_name],
        f"{', '.join(cell.name for cell in tops) or 'none'}, expected {top_name}")
if len(tops) != 1:
    sys.exit(1)
top = tops[0]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Every layer must be one of the kit's, the metals and vias must run up
# to the level's top metal without a gap, and none above it.
used = set()
for index in layout.layer_indexes():
    if not top.begin_shapes_rec(index).at_end():
        info = layout.get_info(index)
        used.add((info.layer, info.datatype))
unknown = sorted(key for key in used if key not in names)
verdict("GDS layers known to the kit", not unknown,
        f"{len(used)} layers, unknown {unknown[:5]}")

highest = int(top_metal[1:])
drawn = {names[key][0] for key in used if key in names and names[key][1] == "drawing"}
expected = {f"M{n}" for n in range(1, highest + 1)} | {f"V{n}" for n in range(1, highest)}
above = {f"M{n}" for n in range(highest + 1, 10)} | {f"V{n}" for n in range(highest, 10)}
verdict("GDS metal and via layers", expected <= drawn and not (drawn & above),
        f"missing {sorted(expected - drawn)}, above {top_metal} {sorted(drawn & above)}")

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
box = top.dbbox()
inside = box.left >= -0.0005 and box.bottom >= -0.0005 \
    and box.right <= float(width) + 0.0005 and box.top <= float(height) + 0.0005
verdict("GDS extent within the LEF size", inside, f"{box}, LEF {width} x {height} um")

# ----------------------------------------------------------------------------
# Partition references
# ----------------------------------------------------------------------------
# NAME:COUNT:empty or NAME:COUNT:full
for reference in references:
    name, count, content = reference.split(":")
    cell = layout.cell(name)
    if cell is None:
        verdict(f"GDS cell {name}", False, "absent")
        continue
    placed = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    empty = cell.is_empty() and cell.child_cells() == 0
    verdict(f"GDS cell {name}", placed == int(count) and empty == (content == "empty"),
            f"placed {placed} times (expected {count}), {'empty' if empty else 'with contents'} (expected {content})")

sys.exit(1 if failures else 0)
