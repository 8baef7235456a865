.. ============================================================================
.. top_trunk.rst : the top's scripted clock trunk at its tree stage
.. ============================================================================

Top trunk
=========

The first routed top had ``core_clk`` at 1,110 ps at its registers and 563
ps of skew, because the tree builder balanced the 94 clock gates on a tree
of their own about 240 ps ahead of the ungated registers. The top's tree
stage is now a scripted trunk (``flow/scripts/cts_trunk.tcl``) with local
trees below it, and the next stage balances the gated registers against
the ungated ones (specification, section 7.4). These runs built the top
only through its tree stages, against the partition's views of the run
named with each, to judge the trunk before routing. Figures are at the slow
corner on placement estimates.

1 The trunk's delay
-------------------

The trunk's pins were first placed as a star from one centre buffer, which
drove three long branches: the four partition pins arrived at 205 ps.
Three causes were found in the paths:

- A descent buffer requested inside a bank SRAM was legalized far from its
  place. Trunk buffers now take the nearest point outside every macro and
  its 2 um margin, straight above, below or beside the requested one.
- The estimator took every net that reaches a generated clock's source for
  a signal net: the first buffer's net, which clocked the host divider, and
  the nets to the partitions' clock pins, whose views carry the forwarded
  clock's arcs. They were estimated at 32 ohm/um and their far ends saw 204
  ps of slew. The host divider and each partition pin now hang on a small
  buffer of their own.
- Clock wires were estimated with the platform's generic resistance. They
  are now estimated with double-width M7's, the trunk's own layer and rule.

The steps::

    run             trunk                               pins, ps  leaves, ps
    top-trunk-1     star from the centre, BUFx16f          205.1   220-235
                    BUFx24 on two-branch nodes             213.7   246-254
                    small buffers on divider and pins      195.2   216-255
                    free points, descent by the centre     192.4   not read
    top-trunk-2     double-width M7 in the estimate        164.6   180-189

The four pins land within 0.3 ps of each other, since every pin has the
same path.

2 Gated and ungated registers
-----------------------------

With the local trees built below sixteen band leaves and the gates
balanced against them (run ``top-trunk-2``, scripts of commit 21a737b on a
placement without the port strip):
``core_clk`` registers averaged 349.1 ps, 10% of them at 335 ps or less,
90% at 367 ps or less, and the latest at 385 ps against the limit of 350;
``host_clk`` registers averaged 332.0 ps. Gates were cloned above 64
registers and fed by BUFx16f every 15 um. With 128 registers a copy and
BUFx12 feeds every 30 um the registers averaged 392 ps.

An eight-leaf band tree put the leaves at 155 to 163 ps (run
``top-trunk-3``, on the placement with the port strip and the new grid),
but its regions were twice as large, and the balance then held every
register back to a gated tree that landed at 500 ps. The same placement
with sixteen leaves (run ``top-trunk-4``) gave the same 500 ps: the gates
of the release buffers' fourth quarters, which a clone named
``clone_1_...`` drives, stood 240 ps of wire and tree away from their 63
registers, next to their enables, after the new bank pairing moved those
registers. Gates now move to the middle of their registers before the
tree is built. ``top-trunk-4`` also stopped twice in its tree stage: the
port buffers, fixed by the floorplan, were resized by repair on top of
their neighbours, and, made untouchable, they stopped repair from
buffering their nets. They are now movable.

With gates beside their registers (run ``top-trunk-5``, commit ae08345)
the latest gated registers landed before 325 ps, the balance's floor, and
``core_clk`` registers averaged 330.9 ps: 10% at 318.5 ps or less, 90% at
346.7 ps or less, the latest at 379.0 ps against 350. ``host_clk``
registers averaged 342.7 ps, and setup was met at the tree stage (+10.3
ps at the slow corner, after setup repair), with hold at -158.9 ps before
its repair. The review of the derivation then found that the host mux's
test input sat behind a leaf's local tree, so that in shift the host
registers landed 215 ps after ``core_clk``'s, and that ``host_clk`` was
balanced before ``core_clk`` (design review, rows D3 and D4). The test
input now joins the trunk after the local trees are built, on the net
whose arrival matches the divided clock's at the mux, and each clock's
target takes the other's arrival as its floor. Run ``top-trunk-6``
(commit e771c32) put the test input on ``trunk_band_0_1_1_out`` at 161.6
ps against the divided clock's 135.3 ps at the mux output, and gave
331.8 and 342.5 ps for ``core_clk`` and ``host_clk``, the latest
``core_clk`` register at 378.7 ps and setup at +10.0 ps. Shift arrivals
were not measured: the shift mode's propagated arrivals at the register
pins could not be read in that session.

3 SRAM taps, host test input and static nets
--------------------------------------------

In ``top-trunk-6`` the SRAM clock pins hung on delay chain nets at 231 to
250 ps, but landed at 275 to 363 ps: each pin's 25 fF and its wire loaded
the chain, and the gated trees behind the same nets came 50 ps late. The
latest register, ``u_pair_state.slots[41]``, had 68 ps across its feed
buffer alone. Each SRAM clock pin now has a BUFx8 beside it, driven from
the nearest band leaf's own net, ahead of the leaf's delay chain. The top
was placed again around the views of ``plane-route-8`` first, and these
runs all use that placement. Figures are at the slow corner on placement
estimates.

``top-trunk-7`` put the SRAM pins at 221 to 235 ps, about 95 ps before
the registers, and ``core_clk``'s registers at 321.7 ps on average with
the latest at 359.9 ps. A copy of the run with the balance's floor at 300
ps instead of 315 gave the same tree, since the latest gated tree set the
target (323.1 ps). Three faults showed in that run's reports:

- In shift, the host mux's test input came from a trunk net 26 ps later
  than the divided clock, one mux delay on top, and the ungated host
  registers landed at 402 ps against ``core_clk``'s 318 ps. The input is
  now fed from the first trunk buffer's net through a chain of BUFx4 cells
  beside the mux, which stops at the divided clock's arrival at the mux's
  other input (102.5 ps against 110.8 ps, three buffers).
- The test mode net had 1 ns of slew behind its BUFx2 port buffer, and the
  scan enable pins of gates copied in the next stage 820 ps. Both nets are
  held by case analysis in every stage after placement, so no repair saw
  them. The tree stage now splits the gates and repairs with test mode and
  scan enable free, the gates' outputs held out of it.
- In shift, 7,997 registers behind clock gates had no clock arrival, since
  OpenSTA passes no edge through a gate whose scan enable is held high. The
  flow's shift sessions now leave scan enable free (a switch in the top's
  shift constraints that only the flow sets), so their hold is repaired.

``top-trunk-8`` (commit ba24593) brought ``core_clk``'s latest register
to 344.6 ps, but the host balance, whose 17 feeds hang on the host root's
chain with long wires, stepped 50 ps a BUFx12 delay buffer and spread
``host_clk``'s registers from 274.9 to 395.7 ps. Its hold repair took
1,799 buffers at the fast corner and 60 in shift, none at the slow corner,
and global routing ended in 11.5 minutes with an overflow of 32 (20 on M4,
9 on M6). ``top-trunk-9``, the same tree stage with BUFx16f delay buffers
in the balance, is the tree the top is routed with:

==================================  ===============  ===============  ===============
Figure, ps                          ``top-trunk-6``  ``top-trunk-8``  ``top-trunk-9``
==================================  ===============  ===============  ===============
``core_clk`` registers, mean        331.8            319.8            318.4
``core_clk`` registers, 10% to 90%  319.2-348.1      308.6-331.5      310.2-327.5
``core_clk`` registers, latest      378.7            344.6            336.8
``host_clk`` registers, range       317.8-360.9      274.9-395.7      310.6-339.1
SRAM clock pins                     275.6-362.7      221.5-236.8      222.0-237.4
shift, all registers, latest        not read         386.1            336.8
setup after repair                  +10.0            +9.2             +9.8
==================================  ===============  ===============  ===============

The earliest ``core_clk`` registers, at 269 ps, are the few on the band
leaves' own nets. On the ``top-trunk-9`` tree, hold repair at the fast
corner found 1,679 endpoints and took 1,518 buffers, shift with scan
enable free took 105, and the slow corner none. ``top-trunk-9`` ran with four threads outside the flow
on ``top-trunk-8``'s tree stage; the flow's own run of its settings is the
tree stage of the routed top.

4 Global routing
----------------

Global routing of ``top-trunk-8``'s database ended with an overflow of 32
(run ``top-grt-5``) and of ``top-trunk-9``'s, with the adjustment at 0.22,
with none (``top-grt-6``, 7.4 minutes, 1,855,070 um of wire). Two faults
showed on the routes of ``top-grt-6``:

- The router laid the trunk on M4 and M5, with M6 in places and no M7,
  since it takes the clock layer range (then M4 to M7) for every clock net
  that drives no register and picks the lower layers. The trunk's double
  width rule holds only on M6 and M7. The partition pins came at 236.7 to
  239.8 ps instead of 164 ps, and ``core_clk``'s registers at 407.0 ps on
  average. With the clock range set to M6 and M7, a second routing of the
  same database put the pins at 181.4 to 181.7 ps and the registers at
  367.2 ps on average (10% at 356.3 ps or less, 90% at 380.0 ps or less,
  460 registers over 400 ps, most of them in ``u_egress``, ``u_queue2`` and
  ``u_queue3``). The tree was balanced on placement estimates, which take
  double-width M7's resistance for every clock net, and the local trees
  below the leaves route on thinner layers.
- Repair on the global routes found 453 slew and 4 capacitance violations
  (717 buffers), then stopped in its setup repair, at -271.2 ps on 1,276
  endpoints, when the incremental router reported an edge usage of 65535
  (GRT-0228). The top's repair now routes again in full after each repair
  on global routes, and its routed hold passes do the same.

Run ``top-grt-7`` (commit e658218) is the flow's global routing with both
changes. Its repair found 507 slew and 6 capacitance violations (854
buffers) and took setup from -256.5 ps on 1,360 endpoints to -99.9 ps on 9
(``u_reseq.g_plane[3].u_plane.check_distance[8]``). The full routing after
it ended with an overflow of 188 (102 on M6, 78 on M7, at most 6 in one
place), and on the new routes setup read -167.8 ps (TNS -14.5 ns) with
slews up to 727 ps again, since repair had worked on the routes before
them. Its clock arrivals on global routes at the slow corner are given in
the following table.

=============================  ================================
Figure                         ``top-grt-7``, ps
=============================  ================================
``core_clk`` registers, mean   357.3
10% to 90%                     344.6-368.1
latest                         441.5
``host_clk`` registers         358.3-410.5
SRAM clock pins                245.0-286.9
=============================  ================================

The routed hold passes added or resized 1,190 cells in the functional
mode at the fast corner (1,222 endpoints), 453 in shift at the fast
corner, 546 in the functional mode at the slow corner (its setup repair
included) and 2 in shift at the slow corner. The full routing that ends
that last pass started to drop the trunk's rule for congestion, net by net
(GRT-0273 on ``trunk_first_out``), as the first pass's routing had done
with every clock net. A trial with gates split at 32
registers instead of 64, routed the same way without hold repair, moved
the ``core_clk`` mean by 3 ps and spread ``host_clk`` further (its latest
register from 425.2 to 473.6 ps), so the split stays at 64.

These are global-routing estimates at the slow corner. The top's
registers miss their 350 ps limit there by 7 ps on average and by 92 ps at
the latest; whether extraction after detailed routing agrees was not
measured. Repair and full routing do not converge in one round, so the
global-routing stage needs either a second round or the incremental
router's fault found.

5 Detailed routing trial
------------------------

To learn how the rebuilt top routes in detail, the database of
``top-grt-7`` was routed outside the flow, without its routed hold
buffers, on six threads (run ``top-route-2``). The first pass took 29
minutes and left 58,033 violations, most of them on M2 (17,431 end-of-line
keep-outs, 6,209 shorts), against 64,066 in the first pass of
``top-route-1``. The wire was 1,648,544 um, with 90,167 um on M7.

6 Rebuild on a new machine
--------------------------

The top was built again from an empty ``build/`` at commit a872181, around
the partition of ``plane-route-9``, by ``make grt-top`` with 8 threads
(run ``top-trunk-10``). Its tree stage repeats ``top-trunk-9``: setup
+9.77 ps and hold -149.05 ps at SS on placement estimates, ``core_clk``
registers 318.3 ps on average, 1,518 hold buffers at FF and 105 in shift.
Its repair on global routes starts from the same -256.512 ps as
``top-grt-7``. The session ended with that stage still running, so its
end figures were not read. The tree-stage report lines are in
``runs/top_trunk_10.txt``.

7 Long clock nets and repair rounds on global routes
----------------------------------------------------

The top was built again from an empty ``build/`` at commit d4451fc, around
the partition of ``plane-route-10``, by ``make cts-top`` and ``make
grt-top`` with 8 threads (run ``top-trunk-11``). Its tree stage repeats
``top-trunk-10``: setup +9.77 ps and hold -149.05 ps at SS on placement
estimates, ``core_clk`` registers at 318.3 ps and ``host_clk`` registers at
319.8 ps on average. Its placement picture is
``runs/fia_place_pass5.png``.

To find where the global routes slow the clock, the tree stage's database
was routed globally outside the flow with the flow's routing settings and
no repair (run ``top-grt-8``, 4 threads, 10 minutes), and every clock
net's driver and every register clock pin was read at the slow corner on
placement estimates and on the routes. The reads are now
``scripts/timing/clock_routes.tcl`` and its table
``scripts/timing/clock_routes.py`` (``make clock-routes-top``), which
fails on an unparsed line or a register missing from either table, as it
did on a copy of the tables with one line's commas replaced and one
register removed. The registers average 354.7 ps on
the routes against 318.3 ps estimated; 10%, 50% and 90% of the
``core_clk`` registers land by 342.1, 353.0 and 363.3 ps, and the latest at
422.7 ps. Most of the 36 ps comes evenly from every level: the trunk's
partition pins come at 180.3 to 182.5 ps against 163.8 to 164.2 ps, and the
band leaves about 20 ps late. Two kinds of net make the latest registers:

- The tree builder copies a clock gate whose registers lie apart, and the
  copy keeps the gate's clock net. Four such copies of release-buffer
  gates (``clone_1_u_reseq.u_release.g_entry[N].g_quarter[3]``) stood 217
  to 219 um from their feed buffer at the other end of the band. Their
  clock pins saw 391 ps of slew on the routes, and their registers landed
  at 422 ps against 289 to 297 ps estimated.
- ``host_clk`` has one root buffer, so its 17 feed buffers hang on one net
  of its delay chain, which reaches feeds 221 um away with 340 ps of slew on
  the routes. The gated ``host_clk`` registers averaged 369.2 ps, the latest
  at 421.8 ps, against 319.7 ps estimated.

The flow's own global-routing stage of ``top-trunk-11``, with two rounds of
repair and M6 and M7 keeping 10% of their capacity in reserve, is run
``top-grt-9``. Its first routing left an overflow of 192. The first round
buffered 312 slew and 1 capacitance violations (468 buffers) and took setup
from -333.8 to -81.5 ps; on the full routing after it setup read -123.5 ps
(TNS -3.39 ns) with an overflow of 198. The second round buffered 123 slew
violations and took setup to +10.0 ps; on the routing after it setup read
-100.5 ps (TNS -1.36 ns) and hold at the slow corner -88.6 ps, with an
overflow of 189 (97 on M6, 88 on M7) in five places between x = 204 and 228
um and y = 217 and 239 um. The layer reserve did not change the overflow,
which lies in a few places. Each full routing moves nets that repair did
not touch, so the rounds do not converge.

On the database of ``top-grt-9``, a round of repair with the incremental
router, outside the flow (run ``top-grt-9i``, 3 threads), buffered 62 slew
and 1 capacitance violations and repaired setup from -58.4 to +10.2 ps, and
after its incremental routing setup read +10.17 ps with no miss. The
incremental router did not stop this time (GRT-0228 in ``top-grt-6``).
What remained over the slew limit were the four copied gates' clock pins
(486 ps), the far ``host_clk`` feeds (366 ps) and scan enable pins of
clock gates, which repair leaves alone while scan enable is held by case
analysis.

Two changes follow. The gated trees' stage of the top now ends with
``flow/scripts/cts_feeds.tcl``: a clock gate more than 40 um from its feed
gets a feed buffer of its own beside it, on the delay chain of the nearest
feed of its clock at the point that lands its registers where they were,
and feeds more than 80 um from their chain net's driver take a buffer for
each 60 um square of them, on the point of the chain that keeps their
arrival (commit cba5c93). And the global-routing stage of the top ends with
a round of repair on the incremental router
(``flow/scripts/global_route_repair.tcl``, commit 37c8883).

The first change was tried on the database of ``top-trunk-11``, routed
globally in the same way as ``top-grt-8`` (run ``top-grt-10``). The four
copied gates took feeds of their own on the nearest chain, whose last point
lands their registers at 265 to 270 ps estimated instead of 289 to 297 ps,
and the ``host_clk`` feeds took seven group buffers (one ``core_clk`` feed
took the eighth). On the routes, the gated ``host_clk`` registers average
358.9 ps with the latest at 406.3 ps (369.2 and 421.8 ps before), and 10%,
50% and 90% of the ``core_clk`` registers land by 343.7, 354.9 and 365.4 ps.
A group buffer is still reached over the long chain net, since it stands
among its feeds, so the far ``host_clk`` feeds keep most of their wire. The
latest ``core_clk`` register moved: ``u_queue1.low_row_q[1]`` landed at
442.6 ps with 209 ps of slew, against 374.2 ps on the routes of
``top-grt-8``, on the same leaf net of 30 registers and 57 um, which this
routing took another way. Routing had 273 of overflow and setup read -240.2
ps (TNS -39.1 ns) without repair. The flow's own tree stage at commit
cba5c93 (run ``top-trunk-12``) wrote the same database, and
``scripts/timing/clock_routes.tcl`` on it (run ``top-grt-11``) gave the
same tables, figure for figure. Its table by leaf is in
``runs/top_grt_10.txt``, and the routing figures of ``top-grt-9`` and
``top-grt-9i`` in ``runs/top_grt_9.txt``.

These figures are global-routing estimates at the slow corner. Each shows
the ``core_clk`` registers about 36 ps later than the tree stage's
estimates, which balance the tree on double-width M7 for every clock net,
so that on the routes most registers miss the top's insertion limit of 350
ps by a few ps and the latest by 50 to 90 ps. The remaining causes, in
order of their share: the balance's wire estimate; gated paths that set the
target (the latest gated group of each leaf decides how long every delay
chain is); and single long nets. None of this was measured after detailed
routing.

8 The flow's global routing with both changes
---------------------------------------------

``make grt-top`` at commit 37c8883 ran the global-routing stage on the
tree stage of ``top-trunk-12`` (run ``top-grt-12``, 8 threads, 90
minutes). The first routing left an overflow of 287, the two full rounds
222 and 246, and their setup read -108.8 ps (TNS -5.25 ns) and -123.7 ps
(TNS -9.21 ns) on their routes. The incremental round buffered 89 slew and
1 capacitance violations (115 buffers) and repaired setup to +10.17 ps
with no miss, which the database keeps on its incremental routes; hold at
the slow corner reads -13.6 ps before any routed hold pass. Over the slew
limit remain only scan enable pins of clock gates and their drivers, up to
358 ps, which case analysis holds static. The overflow after the
incremental round is not reported by the router and was not read.

On these routes the clock is later than on the first routes of
``top-grt-11``: the ``core_clk`` registers land by 366.4, 375.2 and 388.1
ps (10%, 50% and 90%) and the latest at 424.2 ps, the gated ``host_clk``
registers at 353.3 ps on average and 394.3 ps at the latest (read by
``scripts/timing/clock_routes.py`` from the stage's own routes, run
``top-grt-12``; its figures are in ``runs/top_grt_12.txt``). The trunk
itself slowed: its centre buffer's output comes
at 95.7 ps against 78.4 ps on the first routes and 74.5 ps estimated, and
the column buffers about 20 ps later than on the first routes. The trunk's
first and centre nets run between the ``core_clk`` pin at x = 204 um and
the middle of the bank row, where the overflow of every routing of the top
lies (x = 204 to 228 um, y = 217 to 239 um, over the bank SRAMs' top edge),
and the full rounds route them around it. Clearing that spot is the next
fix for the top's insertion; the tree's balance on estimates is the other.

A routed hold pass with the incremental router, outside the flow on the
database of ``top-grt-12`` (run ``top-hold-1``, the flow's first pass,
functional mode at the fast corner, with the setting
``routed_hold_incremental``), added or resized 1,127 cells and met hold at
the fast corner with +5.0 ps, without the router's fault. The top's hold
passes now keep the incremental router (commit of this record).

A detailed-routing trial of the database of ``top-grt-9i``, outside the
flow on 6 threads (run ``top-route-3``), took 8.5 minutes for pin access
and 61 minutes for the router's first pass, which left 54,446 violations
(on M2 16,392 end-of-line keep-outs, 5,971 shorts, 4,452 rechecks and
3,538 end-of-line spacings); its second pass stood at 37,911 after 40% of
the die and 30 minutes when it was stopped for the end of the session, so
its extraction was not read. Routing the top in detail takes hours on this machine, and the
flow's stages before it about three hours from an empty build.

9 Fewer trunk levels, no floor, and far registers
-------------------------------------------------

Two trials outside the flow, each from the placement of commit 9b6bcab
through the tree stage, the gated-tree stage with its feed pass and
``scripts/timing/clock_routes.tcl`` (global routes with the flow's settings
and no repair, slow corner), 4 threads, about an hour each:

- ``top-grt-13``: the band's tree without its half and column buffers (the
  centre buffer drives four quarter buffers of the stronger master, and
  each of them four leaves), and the gated-tree balance without its floor of
  315 ps (``gate_balance`` of ``core_clk {host_clk} host_clk {core_clk}``).
  The leaves come at 155.5 to 165.7 ps on estimates against 180.1 to 193.1
  ps, and the balance's target at 301.3 ps against 319.0 ps, set now by the
  latest gated tree. On its routes the ``core_clk`` registers land by 335.5,
  345.7 and 358.3 ps (10%, 50% and 90%), against 343.7, 354.9 and 365.4 ps
  on the first routes of ``top-grt-10``, and the latest at 428.3 ps. The
  latest are eleven ``u_queue3`` registers in the 14 um channel between the
  ``u_queue2`` and ``u_queue3`` SRAMs, which the tree builder hung on a
  branch buffer west of ``u_queue2``: their clock pins see 290 ps of slew on
  the routes and land 98 ps after the buffer. Four such nets, all around the
  queue SRAMs of planes 2 and 3, land their registers 46 to 98 ps after
  their buffer; every other tree net 35 ps or less. Setup without repair
  read -184.1 ps on the routes. Excerpt: ``runs/top_grt_13.txt``.
- ``top-grt-14``: as ``top-grt-13``, and every tree net whose registers lie
  over 40 um from its buffer takes a BUFx8 at their centroid after the
  local trees (12 nets). The ``u_queue3`` channel registers then see 23 ps
  of slew and land at 396 ps. But this routing took the trunk's centre and
  quarter nets longer ways: the centre buffer's output came at 95.3 ps
  against 78.9 ps in ``top-grt-13``, a quarter buffer's at 188.4 ps against
  162.6 ps, and the partition pins at 196.5 to 197.8 ps against 180.4 to
  181.0 ps. So the registers land by 364.8, 376.0 and 389.6 ps, and the
  latest at 511.8 ps: 30 ``u_queue1`` registers stand on both sides of the
  ``u_queue1`` SRAMs (23 at x = 43 to 50 um, 7 at x = 90 to 93 um), and
  their centroid lies inside the SRAM, so the new buffer stood west of it
  and its net still crosses the macro (88 ps on the routes). Setup without
  repair read -279.7 ps. Excerpt: ``runs/top_grt_14.txt``.

A third trial measured the trunk's routes by themselves (run
``top-grt-15``, outside the flow, on the flow's gated-tree stage of commit
9b6bcab): its 20 nets of the trunk's rule were routed globally alone, then
every other net in a second call of the same session, which routed
the trunk again too. Alone, the centre
buffer's output came at 74.2 ps (74.5 ps estimated), the buffers above the
leaves at 173.5 to 177.3 ps (161.1 to 163.7 ps estimated) and the
partition pins at 174.9 to 175.2 ps (163.8 to 164.2 ps estimated); after
the second call, which also routed the port's net to the first buffer,
at 78.7 ps, 177.0 to 183.0 ps and 181.5 to 181.8 ps, about what the first
routes of ``top-grt-8`` gave. So on a first routing the trunk runs close to
its own shortest routes, and 11 to 13 ps of its gap to the estimates at
the partition pins comes from its wires and vias themselves, not from
other nets; the detours of 17 to 20 ps on the centre net come only in some
routings (``top-grt-14``, and the full rounds of ``top-grt-12``). Setup
without repair read -240.3 ps. Excerpt: ``runs/top_grt_15.txt``.

What these show: the trunk's own routes move the whole clock by up to 30 ps
from one routing to the next (centre net 78.9, 95.3 and 95.7 ps in
``top-grt-13``, ``top-grt-14`` and the final routes of ``top-grt-12``), as
much as any change to the tree, so no tree change can be judged on one
global routing while the trunk's nets are routed with the rest. Both
changes stay out of the flow until the trunk's routes are fixed ahead of
the other nets, which ``top-grt-15`` does not yet do: a second run of
the same script, writing every net's global route segments after each
call, showed that the second call routes 19 of the 20 trunk nets again
(their segments differ from the first call's), so its "after" figures are
those of an ordinary full routing, and the trunk's routes alone repeat
exactly from run to run; a buffer for far registers must split them by the side of
the macro they stand on, not take their centroid. The insertion limit of
350 ps is missed in every routing so far.

10 Detailed routing of the flow's top
-------------------------------------

The flow's routed hold passes and detailed routing ran on the global
routes of ``top-grt-12`` (run ``top-route-4``, commit 9b6bcab, ``make
build/fia/7_hold.odb`` on 8 threads and ``make gds-top`` on 11). The
stamps of the stages from the tree stage to global routing still held the
hash of the top's settings file before commit 8007c69, whose only change
is a setting read by the routed hold passes; they were rewritten for the
present file, so that make reran none of those stages. The hold passes
inserted 1,127 hold buffers in the functional mode at the fast corner
(hold +5.0 ps) and 9 in shift at the fast corner, found no hold miss at
the slow corner in either mode, and repaired the 69 setup misses that the
hold buffers had made at the slow corner with 40 buffers and one sized
gate, back to +10.17 ps; each pass took about two minutes. Detailed
routing on 11 threads took 3.7 minutes of pin access and left, pass by
pass, 56,251 violations (38 minutes), 17,779 (43), 16,117 (30), 3,782
(22), 2,027 (9), 1,448 (6), 1,137 (5), 930 (5), 699 (5), 547 (7), 362
(12), 199 (12), 157 (18) and 123 (17 minutes), with 25 to 32 GB of memory. Of the
199 after the twelfth pass, 87 were end-of-line keep-outs on M2 to M4; of
the 123 after the fourteenth, 45 are end-of-line keep-outs, 33 shorts, 13
metal spacings, 12 minimum-rectangle misses on M6, 11 end-of-line spacings
and 9 cut spacings. The pass times grow again as the last violations gather in few
workers, and the router stops only with no violation or after its 64th
pass; the 12 minimum-rectangle misses on M6 stayed from the eleventh pass
on. The run was stopped during its fifteenth pass, so no routed database
was written, and extraction, the ECO stage, GDS and sign-off did not run.
Excerpt: ``runs/top_route_4.txt``. A
routed top with a few violations left needs a bound on the passes and a
scripted repair of the rest on the routed database.

11 The top routed with a bound on the router's passes
-----------------------------------------------------

Run ``top-route-5`` (commit 33d9120, ``make build/fia/8_route.odb`` on 11
threads, then ``make build/fia/9_final.gds`` on 11) is the flow's detailed
routing of the routed hold stage of ``top-route-4``, now through a top-only
script that gives the router an end iteration of 12. The router counts its
passes from 0, so it ran thirteen; the script's comment first said twelve,
and was corrected after the run, with the stage's stamp rewritten for the
corrected file and nothing else changed. Every other stamp held. With the
same database and thread count the passes repeated those of
``top-route-4`` count for count (56,251, 17,779, 16,117, 3,782, 2,027,
1,448, 1,137, 930, 699, 547, 362, 199 and 157), in 3 hours 1 minute with
a peak of 32.1 GB; the first passes took 34, 38 and 24 minutes, faster
than in ``top-route-4``, which shared the machine with other runs.

Of the 157 violations left, 129 lie in one place: x 196 to 232 um from
y 215 um up to the north edge, between the bank SRAMs' top edge and the
north pins, around ``core_clk``'s pin and the trunk's first buffer, where
global routing had its horizontal overflow. There they are end-of-line
keep-outs and spacings on M2 to M4 (73), shorts on M2 to M6 (34, 6 of
them with a supply net), metal spacings on M2 and M3, 10 of them to a
supply net (14), and cut spacings on
V3 and V4 (7), with one cut short. Twelve are rectangle-only markers on
M6, three each at four places on four trunk nets
(``trunk_band_0_out``, ``trunk_band_1_out``, ``trunk_band_0_0_1_out`` and
``trunk_band_1_0_0_out``): M6 takes only plain rectangles, and the trunk's
double-width rule on M6 meets its vias in shapes that are not; the record
of ``top-route-4`` called them minimum-rectangle misses, which was wrong.
The other 16 are scattered. Excerpt: ``runs/top_route_5.txt``.

The ECO stage then swapped 305 flops to a slower Vt for hold in the
functional mode at the fast corner and 5 in shift (none at the typical
corner, none dropped for setup; 310 in all), and the final stage, GDS and
picture followed (``runs/fia_route_5.png``, 900 pixels wide). Both causes
of the violations left are in the layout and not in the router's passes:
the north edge's congestion around the clock pin, and the trunk's wide
rule on M6. Neither was changed in this run.

12 A band tree with fewer levels and a buffer for each far group of registers
-----------------------------------------------------------------------------

Run ``top-grt-16`` (outside the flow, 4 threads, on the flow's placement of
commit 9b6bcab) built the tree stage with the band tree of ``top-grt-13``
(centre, four quarter buffers, sixteen leaves), the balance without the
315 ps floor, and a buffer for far registers that splits them first: a
tree net's registers fall into groups, each a chain of registers no more
than 10 um apart (single linkage), so that registers on the two sides of
an SRAM form two groups, and each group that lies over 40 um from the
net's buffer gets a BUFx8 at its centroid. Fifteen buffers were added, on
12 nets; whether any group's centroid fell on a macro was not checked. The gated-tree
and feed stages followed, then global routing without repair, in three
steps in one session: the trunk's 10 nets alone, every other net, and the
full routes with the trunk's nets replaced by their routes alone, by
merging the two route-segment files and reading them back
(``read_global_route_segments`` drops every net that its file does not
hold, which a first try showed).

On estimates the registers of both clocks landed at 291.5, 302.8 and
310.7 ps (10, 50 and 90%), latest 343.7 ps, with ``core_clk``'s mean at
300.5 ps against 318.7 ps in the flow's tree stage. On the full routes:
311.8, 326.3 and 341.7 ps, latest 383.1 ps, 540 registers over 350 ps;
with the trunk's own routes kept: 310.3, 324.9 and 339.9 ps, latest
383.3 ps, 507 over 350 ps, the centre buffer's output at 79.3 ps against
80.0 ps. This time the full routing did not detour the trunk, so keeping
its routes moved the registers by about 1.5 ps. Against ``top-grt-13``
(``core_clk`` median 345.7 ps, latest 428.3 ps) and ``top-grt-14``
(376.0 ps, 511.8 ps), ``core_clk``'s latest fell to 378.6 ps; which
change of the three gained how much was not measured apart.

The latest registers are now ``host_clk``'s gated ones (1,441 of them,
340.7 ps on average, latest 383.3 ps). Their path runs through three test
delay buffers and the host mux to ``clknet_0_host_clk``, a BUFx16f net of
eight sinks spanning 344.6 um, whose far sink ``clkbuf_feed_group_1``
comes 47 ps later on the routes than estimated (278.3 ps against
231.3 ps).
A try that put the trunk's double-width rule on that net before routing
was not judged: the global router dropped the rule to reduce congestion
(GRT-0273), and the run was stopped. Setup on the kept routes without
repair read -160.2 ps (TNS -17.5 ns), against -184.1 ps in
``top-grt-13``. Excerpt: ``runs/top_grt_16.txt``. The change is not in
the flow; the host clock's long root net needs a tree of its own first.

Run ``top-signoff-2`` is ``signoff run signoff/fia.toml --only`` with every
group but ``drc`` and the function groups (bench, coverage, mutants, gate
simulation, equivalence), which were left out for time, on the routed top
of ``top-route-5``, with 14 cores, taking 54 minutes. It passes size,
placement, structure, crossings, grid, power, parasitics, corners,
exceptions, constrained, sdc and levels; IR drop passes at 1.88% (13.2 mV)
and the partition's LEF and the port buffers, pulse width, output hold and
port skew items that had rows in ``signoff/pending`` pass, so those rows
are gone. It fails setup at SS in func (-103.2 ps, 307 of 31,629
endpoints, TNS -6.75 ns, worst into ``u_reseq.u_window``), hold at TT
and FF in both modes (-37.6 ps at worst, 441 endpoints in shift at FF),
646 slews at SS, one capacitance at TT and FF, and 110 register clock pins
over 60 ps of slew at TT (worst 193.0 ps). Routing is open on the
router's violations and 34 shorts. The mean arrival of ``core_clk`` at its
registers is 365.0 ps at SS. ``goals`` errs because the bench, which gives
two of its figures, was not run.

LVS found the partition's cell drawn unlike its own layout. The GDS merge
reads the partition's layout after the kit's and the top's DEF, and klayout
adds a file's shapes to a cell of the same name: every standard cell and
shared via inside the partition held its shapes twice, and one via name,
``VIA_VIA45_1_2_58_58``, has another M4 shape in the top's DEF than in the
partition's. A first fix that cleared the partition's copies of the kit's
cells and of the shared vias left that via unlike (``top-signoff-2-lvs``);
the top now merges a copy of the partition's layout in which the kit's
cells are cleared and every other lower cell carries the prefix
``fia_plane_`` (``flow/scripts/gds_macro.py``). On that GDS, LVS
(``top-signoff-2-lvs2``, ``--only lvs``) finds the cells alike and traces
the top: 20 shorted net groups; of the five that its report names, one
takes in VDD and one VSS with signal nets, and the other 15 are not
named. ``drc`` has not been run on it.
