# ============================================================================
# spacing_cases.py : small layouts with known M1 to M3 gaps, for the test of
# scripts/drc/metal_spacing.py (tests/drc/metal_spacing_test.sh)
# ============================================================================
# Run by klayout in batch mode: -rd out=FILE -rd case=bad|clean
# "bad" holds one gap under each rule's limit on M1, and one tip-to-side gap
# on M3 of 15 nm, which the flow's deck does not report; "clean" holds the
# same shapes at the limits.

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("spacing_cases")
m1 = layout.layer(19, 0)
m3 = layout.layer(30, 0)
nm = 4


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.Box(x0 * nm, y0 * nm, x1 * nm, y1 * nm))


bad = case == "bad"
# S.1: two long wires side by side (18 nm wide, 400 nm long)
gap = 15 if bad else 18
box(m1, 0, 0, 400, 18)
box(m1, 0, 18 + gap, 400, 36 + gap)
# S.2: the 18 nm tip of a wire facing a long side
gap = 20 if bad else 25
box(m1, 1000, 0, 1400, 18)
box(m1, 1191, 18 + gap, 1209, 218 + gap)
# S.3: two 30 nm tips facing each other
gap = 26 if bad else 27
box(m1, 2000, 0, 2030, 200)
box(m1, 2000, 200 + gap, 2030, 400 + gap)
# S.4: two 18 nm tips facing each other
gap = 28 if bad else 31
box(m1, 3000, 0, 3018, 200)
box(m1, 3000, 200 + gap, 3018, 400 + gap)
# S.5: a 30 nm tip facing an 18 nm tip
gap = 29 if bad else 31
box(m1, 4000, 0, 4030, 200)
box(m1, 4006, 200 + gap, 4024, 400 + gap)
# M2: one lone wire, so that every layer is present
box(layout.layer(20, 0), 0, 1000, 400, 1018)
# M3: an 18 nm tip 15 nm from a long side
gap = 15 if bad else 25
box(m3, 5000, 0, 5400, 18)
box(m3, 5191, 18 + gap, 5209, 218 + gap)

layout.write(out)
