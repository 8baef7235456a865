# ============================================================================
# metal_spacing.py : M1 to M3 spacing by edge length, over a whole layout
# ============================================================================
# Run by klayout in batch mode (scripts/drc/metal_spacing.sh):
#   klayout -b -r metal_spacing.py -rd gds=FILE -rd out=FILE [-rd threads=N]
#
# The kit's design rule manual (table "M1-M3 design rules", which holds for
# M2 and M3 as for M1) sets the spacing of two edges by their lengths:
#   M*.S.1  both edges longer than 36 nm                     18 nm
#   M*.S.2  one edge of 36 nm or less, the other longer      25 nm
#   M*.S.3  both edges of 24 to 36 nm                        27 nm
#   M*.S.4  both edges shorter than 24 nm                    31 nm
#   M*.S.5  one edge of 24 to 36 nm, the other shorter       31 nm
# Each rule is measured on the merged shapes of the whole layout, every
# window, between the outer sides of edges of the named classes, with the
# projection metric (the edges face each other). Gaps between edges of one
# polygon count too (notches).
#
# The report holds a line for each layer and rule, and "end" last:
#   RULE  COUNT  worst GAP nm  at X,Y um ...  PASS|FAIL
# A rule with no marker passes; any marker fails it. With -rd markers=FILE
# every marker is listed there too: rule, gap in nm, and the box in um.

import sys
import klayout.db as db

LAYERS = (("M1", 19, 0), ("M2", 20, 0), ("M3", 30, 0))

# Edge classes in nm: long (> 36), mid (24 to 36), short (< 24)
RULES = (
    ("S.1", "long", "long", 18),
    ("S.2", "mid", "long", 25),
    ("S.2", "short", "long", 25),
    ("S.3", "mid", "mid", 27),
    ("S.4", "short", "short", 31),
    ("S.5", "mid", "short", 31),
)

PLACES = 5


def main():
    gds_path = globals().get("gds")
    out_path = globals().get("out")
    if not gds_path or not out_path:
        sys.stderr.write("metal_spacing.py: give -rd gds=FILE -rd out=FILE\n")
        sys.exit(2)
    threads = int(globals().get("threads", "1"))

    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.stderr.write("metal_spacing.py: %d top cells in %s\n" % (len(tops), gds_path))
        sys.exit(2)
    top = tops[0]
    dbu = layout.dbu
    nm = int(round(0.001 / dbu))

    markers = []
    store = db.DeepShapeStore()
    store.threads = threads
    lines = []
    for name, gds_layer, gds_type in LAYERS:
        index = layout.find_layer(gds_layer, gds_type)
        if index is None:
            lines.append("%s  layer %d/%d missing  FAIL" % (name, gds_layer, gds_type))
            continue
        region = db.Region(top.begin_shapes_rec(index), store)
        region.merged_semantics = True
        edges = region.edges()
        classes = {
            "long": edges.with_length(36 * nm + 1, None, False),
            "mid": edges.with_length(24 * nm, 36 * nm + 1, False),
            "short": edges.with_length(None, 24 * nm, False),
        }
        found = {}
        for rule, first, second, limit in RULES:
            a, b = classes[first], classes[second]
            if first == second:
                pairs = a.space_check(limit * nm, False, db.Metrics.Projection)
            else:
                pairs = a.separation_check(b, limit * nm, False, db.Metrics.Projection)
            found.setdefault(rule, (limit, []))[1].extend(pairs.each())
        for rule in ("S.1", "S.2", "S.3", "S.4", "S.5"):
            limit, pairs = found[rule]
            label = "%s.%s" % (name, rule)
            if not pairs:
                lines.append("%s  0  limit %d nm  PASS" % (label, limit))
                continue
            pairs.sort(key=lambda p: p.distance())
            for pair in pairs:
                box = pair.bbox()
                markers.append("%s %.2f %.3f %.3f %.3f %.3f" % (
                    label, pair.distance() * dbu * 1000.0, box.left * dbu, box.bottom * dbu,
                    box.right * dbu, box.top * dbu))
            places = " ".join(
                "%.3f,%.3f" % ((p.bbox().center().x) * dbu, (p.bbox().center().y) * dbu)
                for p in pairs[:PLACES])
            lines.append("%s  %d  limit %d nm  worst %.2f nm  at %s  FAIL" % (
                label, len(pairs), limit, pairs[0].distance() * dbu * 1000.0, places))
    with open(out_path, "w") as report:
        report.write("metal spacing of %s, cell %s, dbu %g um\n" % (gds_path, top.name, dbu))
        for line in lines:
            report.write(line + "\n")
        report.write("end\n")
    markers_path = globals().get("markers")
    if markers_path:
        with open(markers_path, "w") as listing:
            for line in markers:
                listing.write(line + "\n")


main()
