.. ============================================================================
.. metal_spacing.rst : M1 to M3 spacing at short edges, over whole layouts
.. ============================================================================

Metal spacing at short edges
============================

Sign-off's ``drc`` judges a level's GDS with the flow's KLayout deck for
ASAP7, on a sample of a large die's 10 um windows (36 of them or a fifth,
whichever is more; a ``--seed`` draws others), and the deck's spacing rules
for M1 to M3 skip gaps at short edges. So a gap closer than the kit's 18 nm
can pass sign-off. This record gives the deck's hole, the project's own
check that measures those rules on the whole layout, and what it finds on
both levels.

1 The deck's M1 to M3 spacing rules
-----------------------------------

The kit's design rule manual (table *M1-M3 design rules*, which holds for
M2 and M3 as for M1) sets the spacing of two facing edges by their
lengths: 18 nm when both are longer than 36 nm (M1.S.1), 25 nm from a tip
of 36 nm or less to a longer side (M1.S.2), 27 nm between two tips of 24 to
36 nm (M1.S.3), and 31 nm between two tips where one or both are shorter
than 24 nm (M1.S.4, M1.S.5). The deck measures each of these and then
drops markers by the edges they touch: M1.S.1 keeps only markers that touch
no edge of 36 nm or less, M1.S.2 only those that touch no longer edge, and
so on. A wire on these layers is 18 nm wide, so the marker between two
wires touches a wire end at each of its corners, and a gap between a tip
and a side touches both kinds. Either way the marker is dropped.

The test of the own check (``tests/drc/metal_spacing_test.sh``) draws one
gap under each rule's limit: two 18 nm wires 15 nm apart, a tip 20 nm from
a side, tips 26, 28 and 29 nm apart, and on M3 a tip 15 nm from a side. The
flow's deck run on that layout by KLayout in batch mode reported no marker
of any rule. On two 50 nm wide shapes 15 nm apart it reported M1.S.1, so it
runs and reads the layers; it drops the thin wires' gaps. This is a fault of
the deck that sign-off runs, not of the design, and it stands in
``signoff/pending`` as a ``tool:`` row (``drc_short_edges``).

2 The own check
---------------

``scripts/drc/metal_spacing.sh`` runs ``scripts/drc/metal_spacing.py`` in
KLayout on a whole GDS (``make metal-spacing``, also part of ``make
signoff``). It merges each of M1, M2 and M3 over the layout's hierarchy,
sorts the edges of the merged shapes into longer than 36 nm, 24 to 36 nm
and shorter than 24 nm, and measures the five rules between the outer sides
of facing edges of the classes that each rule names, with the projection
metric. Every window is read. It prints one line a layer and rule with the
count, the worst gap and the first places, lists every marker in
``metal_spacing.markers``, and fails on any marker, a missing layer, a
missing or unread report line, or a crash. The corner-to-corner rule
M1.S.6 (20 nm) is not measured by it and stays with the deck.

The test passes when the check fails the layout of section 1 with exactly
one marker on each M1 rule and one on M3.S.2, and passes the same shapes
moved out to each rule's limit. It runs in ``make test``.

3 The partition (run ``spacing-1``)
-----------------------------------

On the partition's GDS as built again at commit 8f900e3 (``plane-route-13``,
routed with no violation left by the router, signed off in
``plane-signoff-20``, whose ``drc`` passed on 36 of the die's 88 windows,
and again on the 36 that ``--seed 1`` draws, in 574 s), the check took 92 s on 3
threads. No two edges of M1,
M2 or M3 lie closer than 18 nm, and M2 meets every rule. The tip rules
are broken:

=======  =======  ==========  =================================================
Rule     Markers  Worst (nm)  Shapes at the gap
=======  =======  ==========  =================================================
M1.S.2   3,073    18.0        2,787 a router V1 pad and a cell's M1; 286 two
                              M1 shapes of one placed cell
M1.S.4   4,202    19.0        a router V1 pad and a cell's M1
M1.S.5   1,667    18.0        a router V1 pad and a cell's M1
M3.S.2   1,028    21.0        a V2 or V3 pad's M3 end and an M3 wire's side
=======  =======  ==========  =================================================

The router lays wires and via pads by the platform's technology LEF, whose
M1 to M3 layers give one spacing of 18 nm and an end-of-line keep-out
narrower than the manual's tip rules, so it leaves these gaps and reports
no violation. Each of the R library's 212 cells, placed 1 um apart, passes
every rule, and so do AND5x1, OA211x2 and AO21x1 each with a mirrored copy
1 um below it; what gives the 286 markers inside one placed cell their
short edge was not traced. Mending the tip rules needs the router to
hold them, which the platform's LEF does not give it.

Run ``eol-probe-1`` tried that outside the flow. A run-time copy of the
technology LEF gave M1 the rule ``SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0
ENDTOEND 0.031`` (LEF58_SPACING, beside its end-of-line keep-out) and M3 a
spacing of 0.025 in place of 0.018 in its end-of-line rule for ends under
0.037; M2 kept its rules. The partition's database after its hold passes
(``7_hold.odb`` of ``plane-route-13``) was written as DEF, read with that
LEF, routed globally and then in detail on 3 threads until no violation
was left (seven passes: 8,441, 1,217, 904, 9, 6, 6 and 0, in 91
minutes), and streamed as the flow does (excerpt ``eol_probe_1.txt``). The
check on that layout:

=======  ==================  ==================
Rule     ``spacing-1``       ``eol-probe-1``
=======  ==================  ==================
M1.S.2   3,073 (18.0 nm)     1,251 (18.0 nm)
M1.S.4   4,202 (19.0 nm)     79 (25.0 nm)
M1.S.5   1,667 (18.0 nm)     189 (18.0 nm)
M3.S.2   1,028 (21.0 nm)     955 (21.0 nm)
=======  ==================  ==================

The rules cut the M1 markers from 8,942 to 1,519, and left M3 almost as it
was; what the router still lays under the M1 and M3 tip rules was not
traced. The probe's timing, sign-off and hold ECO were not run, and the
flow does not use the copy, so the partition's misses stand in
``signoff/pending`` (``metal_spacing_fia_plane``).

4 The top (runs ``top-route-9`` and ``spacing-2``)
--------------------------------------------------

The top was built from an empty ``build/`` with ``make gds-top
NUM_CORES=12`` at commit 0a8c2b4, on the partition of section 3. Its hold
passes on global routes ended as in ``top-grt-21b`` (-267.3 ps at SS,
``GRT-0228`` in the slow pass's setup round). Detailed routing stops after
four passes by design (``flow/fia/detail_route.tcl``) and left 71,549,
24,172, 20,556 and 5,093 violations after them; the ECO, final and GDS
stages followed. The picture is ``fia_route_9.png``.

On its GDS the check took 8.5 minutes on 12 threads and found 69,985
markers. Inside the four partition copies they are the partition's own
(section 3, four times). In the top's own area:

=======  ====================  ========================  ===============
Rule     Markers               Under 18 nm (worst, nm)   At the router's
                                                          violations
=======  ====================  ========================  ===============
M1.S.2   14,359                none (18.0)               102
M1.S.4   10,808                71 (17.0)                 151
M1.S.5   4,217                 none (18.0)               14
M2.S.4   344                   144 (3.0)                 344
M3.S.2   204                   204 (2.0)                 204
M3.S.4   145                   123 (2.0)                 145
=======  ====================  ========================  ===============

M1.S.1, M2.S.1 and M3.S.1 have no marker: every gap under 18 nm has a
short edge on at least one side, which is why the deck's rules drop it.
All 542 gaps under 18 nm lie within 0.1 um of a violation that the router
reported in ``build/fia/reports/8_route_drc.rpt`` and left when its fourth
pass ended (among them 71 M1 spacing markers, each between two signal
nets); 331 of them lie between x 196 and 270 um above y 200 um, the band's
spot where the routed tops of ``top-route-5`` and ``top-route-7`` kept most
of their violations too. The three M1
places at (327.303, 216.981), (346.239, 204.021) and (352.251, 194.300) um
are 17 nm gaps of that kind, and the M3 places at (71.649, 250.584),
(215.505, 243.156), (28.605, 219.510), (238.918, 222.480), (240.741,
239.026) and (239.553, 223.524) um are 7 to 17 nm gaps, two of them to the
VDD or VSS rails. The gaps of 18 nm and more on M1 and M3 are the same tip
rule misses at router via pads as in the partition.

Sign-off's ``drc`` with ``--seed 1`` on the same GDS (run ``top-drc-2``,
1,044 s on 12 threads, 234 of the die's 1,170 windows, excerpt
``top_drc_2.txt``) fails 14 rules with 300 markers on M4 to M7 and V3 to V6,
210 of them between x 210 and 260 um above y 210 um, and reports no M1 to M3
spacing marker. Its windows take in all nine places named above (each lies
inside the extent of a window's vias), so the deck read those gaps and
dropped them.

The cause of the gaps under 18 nm is the unfinished detailed routing, so
they are mended only by a top that the router finishes, which no run has
reached (``route_fia`` in ``signoff/pending``: 123 violations left after
fourteen passes in ``top-route-4``). They stand as a miss in
``metal_spacing_fia``, with the router's other violations
(``fia:routing:rules``).
