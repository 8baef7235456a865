.. ============================================================================
.. README.rst : table of runs
.. ============================================================================

Runs
====

Each run that decided something is listed in the following table, with the
record that explains it. Placement timing is at the slow corner with 5%
derates and 30 ps setup uncertainty, worst over the clocks of the
functional mode, with ideal clocks. Overflow and DRC count are empty until
a level is routed. Area is standard-cell area.

================  =========  ==========  ===========  ==========  ==========  =========  ========  ===========  ===================
Run               Commit     Level       Stage        WNS (ps)    TNS (ns)    Hold (ps)  Overflow  DRC          Area (um2)
================  =========  ==========  ===========  ==========  ==========  =========  ========  ===========  ===================
plane-place-1     ba67417    fia_plane   placement    +137.9      0           +11.8      not run   not run      4,032
plane-place-2     67787c6    fia_plane   placement    +137.9      0           +11.8      not run   not run      4,032
plane-place-3     9571388    fia_plane   placement    +137.9      0           +11.8      not run   not run      4,032
top-place-1       ba67417    fia         placement    -529.6      -306.8      -48.2      not run   not run      not recorded
top-place-5       working    fia         placement    -237.7      -13.5       -48.2      not run   not run      not recorded
top-place-6       b2d1346    fia         placement    +0.5         0           -48.2      not run   not run      about 12,900
plane-route-1     521a736    fia_plane   routed       +22.0        0           -370.3     0         0            4,562
top-cts-1         521a736    fia         hold repair  not judged  not judged  -181.6     not done  not run      not recorded
top-grt-1         102c581    fia         global rt.   not judged  not judged  -181.6     153,940   not run      not recorded
top-grt-2         dc6f1a5    fia         global rt.   not judged  not judged  -131.2     85,748    not run      not recorded
top-grt-3         dc6f1a5    fia         global rt.   not judged  not judged  -221.5     837       not run      not recorded
top-grt-4         6b6e9c5    fia         tree         not judged  not judged  not run    not run   not run      not recorded
top-route-1       ed089a9    fia         routed       -964.4      -817.8      -584.9     1,218     14,247       14,934
plane-route-2     d94b207    fia_plane   routed       +34.2        0           +0.9       0         0            4,475
plane-route-3     a88cdb1    fia_plane   routed       +37.5        0           +0.6       0         0            4,442
top-tree-2        d94b207    fia         tree         not judged  not judged  not run    not run   not run      not recorded
top-tree-3        d94b207    fia         tree         not judged  not judged  not run    not run   not run      not recorded
plane-place-4     23b1f4c    fia_plane   placement    +156.5      0           +11.8      not run   not run      4,022
top-place-7       7745c30    fia         placement    -1,118.7    -8.31       +13.3      not run   not run      13,428
top-place-8       23b1f4c    fia         placement    -996.2      -7.1        +13.3      not run   not run      about 13,240
plane-route-4     5e0bb6a    fia_plane   detail rt.   not judged  not judged  not run    not run   not run      not recorded
top-place-9       07e3c9e    fia         placement    -1,118.7    -8.31       +13.3      not run   not run      13,426
top-trunk-1       working    fia         tree         not judged  not judged  not run    not run   not run      not recorded
top-trunk-2       21a737b    fia         tree         -854.0      -6.19       -174.7     not run   not run      not recorded
plane-route-5     f6b6041    fia_plane   routed       +116.2      0           -4.6       0         0            4,530
top-trunk-3       working    fia         tree         stopped     stopped     not run    not run   not run      not recorded
top-trunk-4       6ca175a    fia         tree         stopped     stopped     not run    not run   not run      not recorded
top-trunk-5       ae08345    fia         tree         +10.3       0           -158.9     not run   not run      about 68,600
plane-route-6     f25bf08    fia_plane   routed       -21.4       -0.18       -0.5       0         0            4,553
top-trunk-6       e771c32    fia         tree         +10.0       0           -158.9     not run   not run      68,621
plane-route-7     5ff27f4    fia_plane   routed       -21.2       -0.17       +3.8       0         0            4,551
plane-route-8     677aaf6    fia_plane   routed       +13.4       0           +4.4       0         0            4,551
top-place-10      c95548d    fia         placement    -122.2      -0.74       +13.3      not run   not run      68,126
top-trunk-7       working    fia         tree         +9.4        0           -158.9     not run   not run      68,626
top-trunk-8       ba24593    fia         tree         +9.2        0           -159.1     not run   not run      68,628
top-grt-5         ba24593    fia         global rt.   stopped     stopped     not run    32        not run      68,798
top-trunk-9       6b34130    fia         tree         +9.8        0           -149.1     not run   not run      68,633
top-grt-6         6b34130    fia         global rt.   -271.2      -73.90      not run    0         not run      68,798
top-grt-7         e658218    fia         global rt.   -167.8      -14.52      -68.9      188       not run      68,991
plane-route-9     1bec414    fia_plane   routed       +13.4       0           +4.4       0         0            4,551
top-trunk-10      a872181    fia         tree         +9.8        0           -149.1     not run   not run      68,633
plane-route-10    fc98f6f    fia_plane   routed       +13.4       0           +4.4       0         0            4,551
top-trunk-11      d4451fc    fia         tree         +9.8        0           -149.1     not run   not run      68,633
top-grt-8         d4451fc    fia         global rt.   -174.4      -31.68      not run    267       not run      68,633
top-grt-9         d4451fc    fia         global rt.   -100.5      -1.36       -88.6      189       not run      68,945
top-grt-9i        d4451fc    fia         global rt.   +10.2       0           not run    not read  not run      not recorded
top-grt-10        cba5c93    fia         global rt.   -240.2      -39.08      not run    273       not run      not recorded
top-grt-10i       cba5c93    fia         global rt.   stopped     stopped     not run    273       not run      not recorded
top-trunk-12      cba5c93    fia         tree         +5.8        0           -149.1     not run   not run      68,637
top-grt-11        f2e5f6f    fia         global rt.   -240.2      -39.08      not run    273       not run      not recorded
top-grt-12        37c8883    fia         global rt.   +10.2       0           -13.6      246       not run      68,946
top-hold-1        37c8883    fia         hold repair  not judged  not judged  +5.0       not read  not run      not recorded
top-route-3       d4451fc    fia         detail rt.   not judged  not judged  not run    not read  54,446       not recorded
top-grt-13        9b6bcab    fia         global rt.   -184.1      -35.4       not read   not read  not run      not recorded
top-grt-14        9b6bcab    fia         global rt.   -279.7      -46.3       not read   not read  not run      not recorded
top-grt-15        9b6bcab    fia         global rt.   -240.3      not read    not read   not read  not run      not recorded
top-route-4       9b6bcab    fia         detail rt.   +10.2       0           +5.0       not read  123          not recorded
top-grt-16        9b6bcab    fia         global rt.   -160.2      -17.53      not read   not read  not run      not recorded
top-route-5       33d9120    fia         routed       -103.2      -6.75       -37.6      not read  157          69,062
top-eco-0         e435c7a    fia         detail rt.   not judged  not judged  not read   not read  145          not recorded
top-eco-1         8659a95    fia         ECO          +10.0       not read    +5.0       not read  1,377        not recorded
top-cal-1         9ebf2c6    fia         global rt.   -19.7       -0.22       not read   not read  not run      not recorded
top-eco-2         9ebf2c6    fia         ECO          -530.8      -105.2      -26.4      not read  1,914        not recorded
plane-route-11    b0aaa32    fia_plane   routed       +13.4       0           +4.4       0         0            4,551
fit-rc-1          1778c84    fia_plane   routed       not judged  not judged  not read   not read  not run      not recorded
top-grt-17        b0aaa32    fia         global rt.   -118.1      -3.94       not read   209       not run      68,951
top-grt-18        a46f5b8    fia         global rt.   -201.8      -21.55      +3.9       not read  not run      69,812
top-route-6       a46f5b8    fia         detail rt.   -78.0       -4.15       -0.18      not read  3,648        not recorded
fit-rc-2          a46f5b8    fia         detail rt.   not judged  not judged  not read   not read  3,648        not recorded
top-route-6b      a46f5b8    fia         detail rt.   not judged  not judged  not read   not read  2,299        not recorded
plane-route-12    5909fb5    fia_plane   routed       +13.4       0           +4.4       0         0            4,551
top-grt-19        5909fb5    fia         global rt.   -79.5       -0.65       not run    256       not run      not recorded
top-grt-20        be2847c    fia         global rt.   -180.7      -44.5       +5.0       256       not run      69,752
ndr-probe-1       8ce27d7    fia         global rt.   -269.3      -106.71     -52.8      200       not run      69,412
top-route-7       8ce27d7    fia         routed       -124.6      -17.16      -15.7      not read  2,785        not recorded
abstract-probe-1  e350e41    fia_plane   views        not judged  not judged  -22.9      not run   not run      4,551
plane-signoff-19  392d216    fia_plane   routed       +13.4       0           +8.3       0         0            4,551
top-signoff-4     392d216    fia         routed       -72.0       -0.14       -12.4      not read  2,785        14,696
top-drc-1         392d216    fia         routed       not judged  not judged  not run    not read  226          not recorded
top-grt-21        392d216    fia         global rt.   -442.0      -15.26      +12.1      208       not run      69,652
top-grt-21b       c73c7dc    fia         global rt.   -267.3      -14.04      +14.9      208       not run      69,633
top-gs-2          02b1ede    fia         routed       not judged  not judged  not run    not read  not run      not recorded
flat-3            ca8fa48    fia         routed       -266.3      not read    -12.7      not read  not run      not recorded
top-route-8       c3d8895    fia         detail rt.   stopped     stopped     not run    not read  71,549       not recorded
plane-route-13    0a8c2b4    fia_plane   routed       +13.4       0           +8.3       0         0            4,551
plane-signoff-20  8f900e3    fia_plane   routed       +13.4       0           +8.3       0         0            4,551
spacing-1         8f900e3    fia_plane   routed       not judged  not judged  not run    not read  9,970        not recorded
top-route-9       0a8c2b4    fia         routed       not judged  not judged  not run    not read  5,093        not recorded
spacing-2         8f900e3    fia         routed       not judged  not judged  not run    not read  69,985       not recorded
eol-probe-1       8f900e3    fia_plane   detail rt.   not judged  not judged  not run    not read  0            not recorded
top-drc-2         74c2137    fia         routed       not judged  not judged  not run    not read  300          not recorded
================  =========  ==========  ===========  ==========  ==========  =========  ========  ===========  ===================

The records are:

- *Protocol models, first runs*: the Murphi message and pipeline models and
  the rules their counterexamples forced.
- *First synthesis and the choice of NUM_SOURCES*: cell counts of both
  levels and the trial of NUM_SOURCES at 16 and 32.
- *Testbench, first runs against the RTL*: the five faults the first runs
  found and the credit-loop measurement.
- *Placement of the partition and the top*: both levels' placed timing, the
  reset fan-out at the top and the timing repair at placement.
- *Testbench and mutation check under sign-off*: the throughput figures, the
  mutants caught and the tests that were added for the first survivors.
- *First full pass: clock trees, routing and sign-off*: the flow's tree,
  hold and routing stages, the routed partition's sign-off run and the
  top's tree and hold repair.
- *Top routing*: the causes of the top's global-routing overflow, the
  raised outline and centred banks that cleared it, and the cloned host
  clock mux.
- *Partition gate simulation, causes of the misses*: the three testbench
  and specification faults behind the partition's gate simulation misses,
  and the runs after their fixes.
- *Top sign-off, first pass*: the routed top's sign-off run, the flat
  timing, crossing and clock reports, the scan flush and the physical
  report.
- *Partition, second pass*: the faults behind the partition's hold misses,
  the divided and bypassed trees, hold repair on global routes, and the
  runs to its first SIGNOFF PASS.
- *Top floorplan, bumps and port buffers*: the bump array and its IR drop
  estimate, the strip of SerDes port buffers, and the bank pairing measured
  both ways.
- *Partition, third pass*: the transmit reset change, the partition's
  rebuilt clock distribution, the receive hold budget, the last misses and
  the routed hold ECO, with the runs ``plane-route-5`` to ``plane-route-7``.
- *Top trunk*: the top's scripted trunk, its tree-stage runs
  ``top-trunk-1`` to ``top-trunk-11`` and its global routings, the long
  clock nets that the routes slow and the repair rounds on global routes.
- *Scan chains ordered by clock tree*: chains that start and end on
  ``core_clk`` with lockup latches at tree changes, their balance and
  flush on both placed levels, and the two scan exceptions that remain.
- *Top floorplan, bumps and port buffers*: the bump array, the power grid
  and its IR drop estimate by layer, the strip of SerDes port buffers, and
  the bank pairing measured both ways.
- *Top ECO on extracted wires*: the causes of the routed top's setup,
  slew, clock-slew and hold misses, the repair stage on extracted wires
  and its first run.
- *Top on corrected wire estimates*: the partition rebuilt and signed off
  on a new machine, the wire figures fitted to its extraction, lone probe
  wires, the top's leaf-buffer step and window padding, and the top through
  global routing on a corrected capacitance.
- *Function fixes after the freeze*: the lost restart acknowledge, the
  plane queue overwrite, the late header count and the unbounded hold, each
  mended in the top's RTL with a test, and the layout begun on that RTL.
- *Hand-off views and read-back*: the partition's views built and read
  back, a damaged copy that the read-back fails on, and the top's view
  sessions tried on its tree-stage database.
- *Metal spacing at short edges*: the hole in the deck's M1 to M3 spacing
  rules, the own whole-layout check that stands in for them, and its
  findings on both levels.

The routed partition's row is sign-off's own timing (run
``plane-signoff-1``), worst over both modes and all three corners, with
extracted parasitics and propagated clocks. The top's hold figure is the
flow's, at the fast corner with estimated wires. Coverage was measured by
``signoff run --only coverage`` (run ``coverage-1``): 99.3% of lines and
99.2% of branches at the top, 99.5% and 99.5% in the partition.

``make test`` ran in a clean clone of commit 891365c with an empty build
folder in 635 s: the function checks (lock, design, the 11 testbench runs
and mutants), the partition's flow through placement with its gates, the
top's synthesis, the early sign-off of both levels and the floorplan check,
6 passed and 0 failed. It ran again on commit 9571388 in 598 s with the same result (run
``ci-2``); its top synthesis gave 80,035 cells (7,609 buffers, 13,407 flops,
9.8% SLVT), and ``make report-plane`` on its placed partition gave run
``plane-place-3`` (21,874 cells, 5.0% SLVT at synthesis).

The partition's full sign-off ran again on the routed layout of run
``plane-route-1`` with the testbench of commit 17fa8aa (run
``plane-signoff-4``): SIGNOFF OPEN, 26 checks passed and ``slack`` open on
hold, with the same timing, power and IR figures as ``plane-signoff-1``.
The run before it (``plane-signoff-3``, testbench of commit c60f07f) failed
``mutants`` on one new survivor, which the check added in
``bench-syncseen-1`` catches (``mutants-plane-2``). ``make test`` passed 6 of
6 in a clean clone of commit 17fa8aa with an empty home folder (run
``ci-3``).

The top's global-routing runs are the flow's own, with hold at the fast
corner and estimated wires. ``top-grt-1`` and ``top-grt-2`` are single
global routes of held databases with overflow allowed, to find where it
lay. ``top-grt-4`` reran the tree with the host clock mux's clone merged
back and was stopped in hold repair (see the record). The function checks of ``signoff`` (lock, design, bench, coverage,
mutants) ran on commit cc6cd96 with the testbench fixes (run
``function-3``): 18 bench items, lines 98.9% and branches 98.5% by the
design's own bench, mutants 93.3% of all and 70.0% of control. The
partition's gate simulation passed 20 of 22 items after the first two
testbench fixes (``plane-gatesim-4``) and 22 of 22 after the third
(``plane-gatesim-5``).

The pictures ``fia_place.png`` and ``fia_plane_place.png`` are the placed
top and partition of runs ``top-place-6`` and ``plane-place-3``,
``fia_place_pass1.png`` the top placed for run ``top-cts-1``, and
``fia_place_pass2.png`` the top placed in the raised outline with its banks
centred, for run ``top-grt-3``.

The routed top's row is sign-off's own timing (run ``top-signoff-1``), worst
over both modes and all three corners; its overflow is the flow's global
routing, and its DRC count the detailed router's violations after three
passes. ``top-route-1`` is the flow from the tree stage on, with the tree in
two sessions; ``top-signoff-1`` is ``signoff run`` on it, and
``top-signoff-fix-1`` is ``signoff run --only structure,crossings`` with the
configuration's new entries. ``flat-1`` is ``scripts/timing/flat_sta.sh``
on the outputs of ``top-signoff-1`` and ``plane-signoff-4``,
``scan-flush-3`` the scan flush of the routed top, and ``physical-2`` the
physical report of both routed levels. The picture ``fia_route.png`` is the
routed top of ``top-route-1``.

The partition's second pass is ``plane-route-2``, the flow at commit
d94b207 from synthesis to GDS, and its row is sign-off's own timing (run
``plane-signoff-7``, SIGNOFF PASS), worst over both modes and all three
corners. ``plane-signoff-8`` is the same layout with the partition bench's
short receive reset check: SIGNOFF PASS, mutants 90.0% of 30 and 95.0% of
20. ``plane-route-3`` is the partition built again from synthesis at commit
a88cdb1, whose RTL keeps a cell sent in the first cycle after a plane reset
(record *Partition, second pass*, section 6), and ``plane-signoff-9`` its
sign-off: SIGNOFF PASS, 26 checks. ``physical-4`` and ``scan-flush-4`` are
the physical report and the scan flush of that partition (60.7%
utilization, 4.6% SLVT, 4 chains flushed clean). ``xcheck-2`` is the
four-state reset check on the RTL of commit a702b01, with the new plane
reset: it fails as ``xcheck-1`` did, on ``serdesN_tx_data`` alone (108 of
68,373 samples unknown). ``plane-signoff-5`` and ``plane-signoff-6`` ran on layouts before
it: the first stopped on a cell and a net of one name, the second failed
only on the pending hold row, which nothing missed any more.
``physical-3`` is ``scripts/physical/physical.sh`` on the partition of
``plane-route-2``, with the top's tree database of ``top-tree-2`` for the
channels and the top's SLVT share. ``top-tree-2`` is the top's flow through
its tree stage around the new partition outline, with the partition's views
after global routing, to check the tree stage's new steps at the top; its
mean register arrivals at the slow corner on placement estimates are 507.5
ps for ``core_clk`` (162.7 to 759.5 ps) and 660.8 ps for ``host_clk``. The
picture ``fia_plane_route.png`` is the routed partition of
``plane-route-3``. The routed partitions of ``plane-route-1`` and
``plane-route-2`` are no longer pictured. ``fia_place_pass3.png`` is the top
placed in the new die around the routed partition, for run ``top-tree-3``.
``top-place-7`` is timed with scan enable held low, as placement repairs
it. Its worst endpoint is ``scan_out[15]``, and the previous placement
measured the same way gave -996.2 ps. ``top-place-9`` is the same netlist
and floorplan with the new power grid, timed the same way, and its area is
the design area's change from ``top-place-7``.

The function runs of the record *Testbench and mutation check under
sign-off*, section *Plane reset, random starts and pair-state timing*, are
``mutants_1`` and ``plane_bench_1``, the top's mutation check and the
partition's bench and coverage at commit 0df7528, ``bench_4`` and
``mutants_4`` at commit 133cf93, and ``bench_3``, ``coverage_1``,
``mutants_3`` and ``plane_bench_4`` at commit bc1e49a. ``plane_mutants_1``
ran on the bench of commit 85d118e. The commits after it change only the
``pair_state`` run, which the partition's configuration does not run.
``bench_2``, ``plane_bench_2`` and ``plane_bench_3`` were the same checks on
working copies and passed, and ``mutants_2`` stopped on the bench fault
that commit bc1e49a mends.

The partition runs of the third pass are ``plane-route-5`` (commit f6b6041)
with its sign-off run ``plane-signoff-10``, ``plane-route-6`` (f25bf08)
with ``plane-signoff-11``, and ``plane-route-7`` (5ff27f4) with
``plane-signoff-12`` and, after the ECO stage was mended (5374f40) and run
again on the same routed database, ``plane-signoff-13``; the last row is
that run's timing. ``physical-6`` and ``scan-flush-6`` are the physical
report and the scan flush on its final database and netlist, and
``xcheck-3`` is the four-state check at 4f250ec. ``.ci/run`` passed 7 of 7
in clean clones of 5ff27f4 (``ci-7``) and 3f579e9 (``ci-8``).
``plane-route-8`` is the same partition built again from its routed hold
stage at commit 677aaf6, whose slow functional session repairs setup after
its hold repair (a comment line of that script was reworded while the run
went on). Its sign-off run ``plane-signoff-14`` ends in SIGNOFF PASS and
wrote the partition's row of ``runs/signoff.csv``; ``physical-7`` and
``scan-flush-7`` are the physical report and the scan flush on its final
database and netlist.
The picture ``fia_plane_route.png`` is now the routed partition of
``plane-route-8``, and ``fia_place_pass4.png`` the top's placement of
commit 5c3a1c7, on which ``top-trunk-5`` and ``top-trunk-6`` built their trees.

``handoff-1`` is ``make handoff`` at commit 7133a22 on the signed-off
partition's build: its 13 views read back clean, and the top's part stopped
on its missing final database. ``handoff-damaged-1`` is the read-back of a
copy of those views with a truncated Liberty view and a renamed GDS top
cell, which it fails.

``top-place-10`` is the top placed again around the views of
``plane-route-8``, timed by ``make report-top`` (ideal clocks, both modes
at the slow corner): every ``rx_clkN`` path meets setup by 620.7 ps or
more in ``func``. ``top-trunk-7`` to ``top-trunk-9`` are tree stages on
that placement and ``top-grt-5`` and ``top-grt-6`` global routings of the
databases of ``top-trunk-8`` and ``top-trunk-9``, and ``top-grt-7`` the
flow's global routing with the clock on M6 and M7 and a full routing after
repair (record *Top trunk*, sections 3 and 4). In the tree rows, setup is
after the stage's repair and hold before any hold repair. In the global
routing rows, setup is on the routes before their repair, except for
``top-grt-7``, whose figures are on the routes after it.

``plane-route-10`` is the partition built a third time from an empty
``build/`` on another new machine and signed off (``plane-signoff-16``),
with every figure unchanged (record *Partition, third pass*).
``top-trunk-11`` is the top's tree stage rebuilt around it, ``top-grt-8``
and ``top-grt-10`` global routings outside the flow without repair, of
``top-trunk-11``'s database and of the same database after the feed change
of commit cba5c93, ``top-grt-9`` the flow's global routing with two rounds
of repair and ``top-grt-9i`` and ``top-grt-10i`` a round of repair with
the incremental router on the databases of ``top-grt-9`` and
``top-grt-10``, outside the flow, ``top-trunk-12`` the flow's tree stage
with the feed change and ``top-grt-11`` its clock read by ``make
clock-routes-top``'s scripts (record *Top trunk*, section 7).
``top-grt-12`` is the flow's global-routing stage with the feed change and
the incremental round, its setup and slow-corner hold on its final routes
and its overflow after the last full round, and ``top-hold-1`` its first
routed hold pass on the incremental router, outside the flow, hold at the
fast corner (record *Top trunk*, section 8). ``top-route-3`` is a detailed
routing trial of ``top-grt-9i``'s database, outside the flow, whose DRC
column counts the router's violations after its first pass. The
figures of ``top-grt-9`` and ``top-grt-9i`` are on the routes after their
repair, and their hold is at the slow corner.
``top-grt-13`` and ``top-grt-14`` are trials outside the flow of a band
tree with fewer levels, a balance without its floor and, in the second, a
buffer among far registers, each from the placement of commit 9b6bcab to
global routes without repair, whose setup they give, and ``top-grt-15`` a
global routing of the flow's gated-tree stage with the trunk's nets routed
first (record *Top trunk*, section 9).
``top-route-4`` is the flow's routed hold passes and detailed routing of
``top-grt-12``'s database; its setup and hold are those of the hold passes
on global routes (setup at the slow corner, hold at the fast one), and its
DRC column counts the router's violations after its fourteenth pass; it
was stopped during its fifteenth (record *Top trunk*, section 10).
``top-grt-16`` is a tree stage outside the flow with fewer band levels, no
balance floor and far registers buffered by group, routed globally with
the trunk's own routes kept; its setup is on those routes without repair
(record *Top trunk*, section 12). ``top-route-5`` is the flow's detailed
routing of the top with its passes bounded, then its ECO, final and GDS
stages; its setup and hold are sign-off's (run ``top-signoff-2``, excerpt
``runs/top_signoff_2.txt``,
``signoff run --only`` without ``drc`` and the function groups, worst
setup at SS in func, worst hold at FF in shift), its DRC column counts the
router's violations after its thirteenth pass, and its area is the final
stage's design area (record *Top trunk*, section 11).
``top-eco-0`` is one detailed-routing pass on the routed top of
``top-route-5`` with nothing changed, outside the flow; it kept the routes
and its DRC column counts the router's violations after it.
``top-eco-1`` is the top's repair on extracted wires (commit 8659a95, run by
hand): its setup and hold are the repair sessions' own at SS and FF, with
the changed nets not yet routed, and its DRC column counts the router's
violations at 80% of its third pass, where it stopped with ``DRT-1231``
(record *Top ECO on extracted wires*). ``top-cal-1`` times the routed top of
``top-route-5`` after its Vt swaps on global-routing estimates, against
sign-off's extraction of the same database (-103.2 ps, -6.75 ns); its
setup columns are the estimates' (same record, section 4). ``top-eco-2`` is the stage with its two routing passes on ``top-eco-1``'s
repaired database, then final and GDS; its setup and hold are sign-off's
(``signoff run --only slack,electrical,clocks``, excerpt
``runs/top_eco_2.txt``), worst setup at SS in func and worst hold at FF,
and its DRC column counts the router's violations after its second pass
(same record, section 5).
``plane-route-11`` is the partition built from an empty ``build/`` on a new
machine; its figures are sign-off's (run ``plane-signoff-17``, equal to
``plane-signoff-16``'s). ``fit-rc-1`` is the wire fit on its routed
database. ``top-grt-17`` is a top built outside the flow on the
partition's global-routing views and the platform's wire figures; its
setup is the last repair round's, routed in full after ``GRT-0228``, and
its overflow the first routing's. ``top-grt-18`` is the flow's top through
its hold passes on global routes, on the corrected capacitance; its setup
is the slow functional hold pass's, on those estimates, and its hold the
fast functional pass's (record *Top on corrected wire estimates*).
``top-route-6`` is ``top-grt-18``'s database routed in detail outside the
flow with four passes; its setup and hold are a session's at SS in func on
sign-off's extraction, before any ECO, and its DRC column counts the
router's violations after its fourth pass. ``fit-rc-2`` is the wire fit on
that routed top, and ``top-route-6b`` four more passes on its database
after one net's wires were removed for ``DRT-1231``; its DRC column
counts the router's violations after them (same record, section 8).
``plane-route-12`` is the partition built again on a new machine; its
figures are sign-off's (run ``plane-signoff-18``). ``top-grt-19`` is the
top on the RTL changed for the function fixes, with the capacitance at
1.21 times the platform's; its setup is the first repair round's end on
the first global routes, before the level was routed again, where the run
was stopped, and its overflow that first routing's (record *Function fixes after the freeze*,
section 7).
``top-grt-20`` is that top taken on from its tree stage by the flow with
one repair round on the incremental router; its setup is the slow hold
pass's end on global routes, its hold the fast hold pass's, its overflow
the first routing's. ``ndr-probe-1`` is its tree stage's database with
the trunk's rule on ``host_clk``'s two long root nets, routed globally
without repair outside the flow; its hold is at SS. ``top-route-7`` is
``top-grt-20`` routed in detail with four passes, then its ECO, final and
GDS stages; its figures are sign-off's (run ``top-signoff-3``), its hold
the worst at FF over both modes and its DRC column the router's
violations after its fourth pass (record *Function fixes after the
freeze*, section 8).
``abstract-probe-1`` is a session outside the flow on the partition's
final database at FF with the flow's SDC, extracting as the view sessions
did and then reading the SPEF back; its hold is the read-back's worst
(-16.6 ps before). ``plane-signoff-19`` is the partition taken on from
``plane-route-12``'s routed database by its hold ECO, final and views with
the SPEF read back, and its sign-off. ``top-signoff-4`` is ``top-route-7``'s
routed database taken through the ECOs, final and GDS again with the SPEF
read back and the partition's new views; its figures are sign-off's, its
area the standard cells' (record *Function fixes after the freeze*,
section 9).
``top-drc-1`` is sign-off's ``drc`` and ``gatesim`` on that database, in
a folder of its own; its DRC column counts the deck's markers in the rules
it judges. ``top-grt-21`` is the top built again from placement on the
partition's new views through its hold passes on global routes, on 7
threads; its setup is the slow hold pass's end after the full routing that
followed ``GRT-0228``, its hold that pass's at SS, and its overflow the
first routing's. ``top-grt-21b`` is that pass again in a session that
keeps the hold round's database where the setup round stops, as the flow
now does (record *Function fixes after the freeze*, section 10).
``top-gs-2`` is sign-off's ``bench`` and ``gatesim`` on the same netlists
with the mended testbench (same record, section 11).
``flat-3`` is the flat report on ``top-signoff-4``'s database with the
partition of ``plane-signoff-19``; its setup is func at SS, its hold the
worst at FF (same record, section 12). ``top-route-8`` is detailed routing
of ``top-grt-21``'s hold passes of commit c3d8895, stopped in its second
pass; its DRC column is the violations after its first (same record,
section 10).
``plane-route-13`` is the partition built again from an empty ``build/``
on this machine with 12 threads (``make gds-plane``), and
``plane-signoff-20`` its full sign-off, SIGNOFF PASS with every figure of
``plane-signoff-19``. ``spacing-1`` is the own metal spacing check on its
GDS; its DRC column counts the check's markers over all rules (record
*Metal spacing at short edges*, section 3).
``top-route-9`` is the top built again from an empty ``build/`` through
GDS with ``make gds-top NUM_CORES=12``, on that partition; its DRC column
is the router's violations after its four passes. ``spacing-2`` is the own
check on its GDS, its DRC column the markers over all rules, the partition
copies' included (same record, section 4).
``eol-probe-1`` is the partition's detailed routing outside the flow
with stricter end-of-line rules on M1 and M3 in a copy of the technology
LEF; its DRC column is the router's count at its end (same record, section
3).
``top-drc-2`` is sign-off's ``drc`` with ``--seed 1`` on the GDS of
``top-route-9``, in a folder of its own; its DRC column counts the deck's
markers in the rules it judges (same record, section 4).
