# Modicane-FIA

Modicane-FIA is the multi-plane fabric interface of a line-card chip. It joins
one 200G port group of the traffic manager to a four-plane switch fabric:
ingress cells of 512 bits get a per-destination sequence number and a credit
field, are sprayed by weight over four plane queues, and leave through four
identical plane partitions, each driving two bonded 32 Gb/s SerDes lanes as
one 256-bit word per `link_clk` cycle. Received cells are checked, written a
quarter at a time into the resequencing buffer and released in per-source
order. The design is ASAP7 at 1.0 GHz: a top `fia` with 16 SRAMs and four
placements of one hardened partition `fia_plane`.

![Routed partition](runs/fia_plane_route.png)

The routed partition of the third pass (run `plane-route-8`, commit 677aaf6): 21,726 cells synthesized,
in a 102.168 x 75.87 um outline at 62.2% utilization, routed on M2 to M5 with no DRC marker.
The top placed around the rebuilt partition's views, with its port strip and bank pairing, is in
`runs/fia_place_pass4.png` (placement of runs `top-trunk-5` and `top-trunk-6`, commit 5c3a1c7). The same placement rebuilt on a new machine
(run `top-trunk-11`, commit d4451fc) is `runs/fia_place_pass5.png`, and the partition's layout of
`plane-route-10` (commit fc98f6f) is `runs/fia_plane_route_10.png`.

## Status

The design is **not signed off**: the top is not. The partition `fia_plane` is **signed off**. Its third pass
(record `runs/plane_pass3.rst`) rebuilt its clock distribution for the top's budget, times its receive data from
its clock pin, orders its scan chains by clock tree, holds `serdes_tx_data` at zero while `rst_n` is asserted (the
second RTL change since the freeze), repairs setup at the slow corner after its routed hold repair, and takes its
last hold misses by a Vt-swap ECO on the routed database. Its full `signoff` run (`plane-signoff-14`, commit 677aaf6)
ends in **SIGNOFF PASS**, with every check passing, among them slack in both modes at SS, TT and FF, DRC, LVS,
routing, IR drop, power, equivalence, gate simulation, bench, coverage and mutants. Built again from an
empty `build/` on a new machine at commit 1bec414 (`plane-route-9`) and signed off (`plane-signoff-15`), and
again on another at commit fc98f6f (`plane-route-10`, `plane-signoff-16`), it gave every recorded figure
unchanged, SIGNOFF PASS. Its hand-off views are
built and read back (run `handoff-1`, record *Hand-off views and read-back*), and the integration notes
give the chip team its views, budgets, clocks, test and power.

The top's RTL was changed after the freeze for four defects of function (commit 5909fb5, record
`runs/function_fixes.rst`): a restart acknowledge lost in the fabric or at either end cost every data
cell after the hold, so the exchange now ends the hold on a confirm from the requester and repeats the
acknowledge until it comes; a plane queue at `FILL_LIMIT` 64 could overwrite the cell it was reading;
a data header's count was booked a cycle late; and a hold could last past 1,024 cycles. Each has a
test that fails on the RTL before the change, and the function groups of sign-off pass on the new RTL
(`function-20`). The flat skew report's divider pattern now leaves out the phase flops alone (commit
4f37774). The partition's RTL is unchanged; it was rebuilt on this machine and signed off again with
every figure unchanged but for 0.001 mW of workload power (`plane-route-12`, `plane-signoff-18`, 5909fb5,
excerpt `runs/plane_signoff_18.txt`). Its hold ECO and views were then taken again from that routed
database with the timer's wire parasitics read back from SPEF (commit 4595ece: the views had been written
with 27,276 of its drivers unannotated, probe `abstract-probe-1`, e350e41); its full `signoff` run passes again,
hold +8.3 ps at FF against +4.35 before (`plane-signoff-19`, 392d216, excerpt `runs/plane_signoff_19.txt`). The top's layout on the changed RTL was taken from the tree stage of `top-grt-19` through global
routing (`top-grt-20`, commit be2847c), detailed routing (`top-route-7`, 8ce27d7, four passes, 2,785
router violations left, picture `runs/fia_route_7.png`), the ECO, final and GDS stages, and signed off
without `drc` and the function groups (`top-signoff-3`, excerpt `runs/top_signoff_3.txt`; record
`runs/function_fixes.rst`, section 8). It misses setup at SS by 124.6 ps (699 endpoints), hold at FF
by 15.7 ps, slews on 352 pins and LVS on 171 shorted groups, so the top is not signed off. Its
global-routing stage repairs no setup, because the incremental router stopped with `GRT-0228` at the
first move of its only round (the stage now runs `repair_design` and setup repair in incremental rounds of
their own, as in `grt-probe-1`, commit 392d216, not yet routed); `host_clk`'s root net, routed at single width along the north edge,
brings `host_clk` 294 ps later than the tree stage's estimate (622.8 against 329.0 ps at one
register, `top-grt-20`, be2847c); and the routed-database ECOs timed without wire parasitics
(`eco-spef-1` on the database of `top-route-7`, 8ce27d7). With the parasitics read back and the partition's
new views, the ECOs on that routed database took setup at SS to -72.0 ps on 3 endpoints (TNS -0.14 ns) and
hold at FF to -12.4 ps (64 endpoints), and the rest of sign-off is unchanged (`top-signoff-4`, 392d216,
excerpt `runs/top_signoff_4.txt`, record `runs/function_fixes.rst`, section 9). The tree stage now keeps the trunk's
rule on such long clock nets (commit 7d7b376, probe `ndr-probe-1`). A top built again from placement on the
new views with that rule and the split rounds (`top-grt-21`, 392d216, excerpt `runs/top_grt_21.txt`, placement `runs/fia_place_21.png`, record
`runs/function_fixes.rst`, section 10) gives `host_clk`'s root net the rule, needs 1,063 hold buffers at FF on global routes against 2,560, has an
overflow of 208 against 256, and ends global routing at -268.5 ps (TNS -6.78 ns); its slow hold pass now keeps
the hold round's database where the router stops with `GRT-0228` again, -267.3 ps (`top-grt-21b`, commits
c73c7dc and c3d8895). Its detailed routing (`top-route-8`, c3d8895, 12 threads) left 71,549 violations after the first
pass and was stopped in the second for time. Built again from an empty `build/` through GDS with `make gds-top
NUM_CORES=12` (`top-route-9`, 0a8c2b4, picture `runs/fia_route_9.png`), the top repeats `top-grt-21b` on global
routes and leaves 5,093 router violations after its four detailed passes; the top's own whole-die metal spacing check
finds 542 M1 to M3 gaps under the kit's 18 nm there, each at one of those violations, which sign-off's `drc` does not
report (`spacing-2`, 8f900e3, excerpt `runs/spacing_2.txt`, record `runs/metal_spacing.rst`, section 4; `metal_spacing_fia` in `signoff/pending`). Flat timing on the ECO'd top of `top-route-7` with the new views
(`flat-3`, ca8fa48, excerpt `runs/flat_3.txt`, record section 12) reads setup -266.3 ps at SS where sign-off on the
views reads -72.0 ps; its worst path is a scan input's top wire to `u_plane3`, about 500 ps after the port
buffer, a kind of net that `repair_design` also left on global routes; neither cause was traced.
On this layout the flat reports (`flat-2`, 8ce27d7, excerpt `runs/flat_2.txt`) give `core_clk` against
`link_clkN` inside each partition 15.6 ps at SS with the narrowed divider pattern, flat hold on the
receive and transmit clocks met at every corner, and the top's clocks late and skewed; the scan
flush on its final netlist passes in all 24 chains (`scan-flush-8`, 8ce27d7).

The top `fia` has been rebuilt around the signed-off partition's views through global routing.
Its clock is a scripted trunk with local trees below sixteen band leaves (record
`runs/top_trunk.rst`). At the tree stage on placement estimates (`top-trunk-9`, commit 6b34130)
the top's `core_clk` registers land at 318 ps on average and 337 ps at the latest against 350,
`host_clk`'s within 311 to 339 ps, every register within 269 to 337 ps in shift, and the SRAM
clock pins about 95 ps early, with setup met and 1,518 hold buffers at the fast corner. On global
routes the trunk and local trees are slower than the estimates the tree was balanced on, and the
registers average 355 ps, the latest over 400 ps (`top-grt-8`, `top-grt-10`, commits d4451fc and
cba5c93). Repair on global routes now ends with a round on the incremental router, which on the
routes of two full rounds (`top-grt-9`, d4451fc, setup -100.5 ps) met setup with +10.2 ps (`top-grt-9i`, same database), and
in the flow's own stage (`top-grt-12`, commit 37c8883) ends with setup +10.17 ps and no miss; on
those routes the trunk runs around an overflow spot over the bank row and the registers land
375 ps at the median. Its port buffers, bump-fed
power grid and bank SRAM pairing are in place (`runs/top_floorplan.rst`). The rebuilt top is routed
in detail with the router's passes bounded (`top-route-5`, commit 33d9120; record `runs/top_trunk.rst`, section 11): 157 violations are
left, 129 of them around `core_clk`'s pin at the north edge and 12 on the trunk's wide M6 wires,
and the ECO, final and GDS stages ran on it (picture `runs/fia_route_5.png`). A sign-off run
without `drc` and the function groups (`top-signoff-2`, on the layout of commit 33d9120) passes size, placement, structure,
crossings, grid, power, parasitics, corners and IR drop, and fails setup at SS (-103.2 ps, 307
endpoints), hold at TT and FF (-37.6 ps at worst), slews and one capacitance, and LVS, which
found the partition's cell drawn twice by the GDS merge; with the merge fixed
(`flow/scripts/gds_macro.py`, commit ec398d7) LVS traces the top (`top-signoff-2-lvs2`) and finds 20 shorted net groups at the router's
shorts. `drc` has not been run on this top. A repair of the routed top on extracted wires
(`flow/scripts/eco_repair.tcl`, run `top-eco-1`, commit 8659a95; record `runs/top_eco.rst`)
moved ten leaf clock buffers that sat 21 to 79 um from their registers, took setup from
-103.3 to +10.0 ps and hold at FF from -53.0 to +5.0 ps on extracted wires before its changed
nets were routed again, but the detailed router, routing those 2,061 nets among the kept routes,
went from 26,191 violations to 1,914 in two passes and stopped in the third with `DRT-1231`; the
stage therefore runs only when asked for (`make TOP_ECO=flow/fia/eco.tcl`), with two passes. That
stage's layout (`top-eco-2`, commit 9ebf2c6, picture `runs/fia_eco_2.png`) meets hold within
26.4 ps at FF on 7 endpoints, but sign-off's setup reads -530.8 ps at SS and 705 slews, since the
rerouted nets detour through `u_reseq.u_window`'s crowded region with 1,914 violations left. On one netlist and
placement the global-routing estimates give setup -19.7 ps and 65 slew misses where the
extraction gives -103.2 ps and 646 (`top-cal-1`, commit 9ebf2c6, excerpt `runs/top_cal_1.txt`), so
the repairs before detailed routing stop short. On a new machine the partition was rebuilt from
an empty `build/` and signed off again with every figure unchanged (`plane-route-11`,
`plane-signoff-17`, b0aaa32, excerpt `runs/plane_signoff_17.txt`). The top was then rebuilt
through global routing with its leaf buffers moved to their registers, the window's logic padded
and its wire capacitance estimated at 1.33 times the platform's (`top-grt-18`, a46f5b8, record
`runs/top_rc.rst`, picture `runs/fia_place_rc.png`): it enters detailed routing with setup
-201.8 ps on those estimates and hold met, bounded by the incremental router's `GRT-0228`
and the SRAM clock tap's 143 ps on the paths into the queue SRAMs. Routed in detail outside the
flow with four passes (`top-route-6`, a46f5b8, excerpt `runs/top_route_6.txt`), it reads setup -78.0 ps
at SS on sign-off's extraction before any ECO, with 89 slews over the limit (646 on
`top-route-5`, 33d9120) and 3,648 router violations left (picture `runs/fia_route_6b.png` after four
more passes, `top-route-6b`, a46f5b8); the fit on its wires (`fit-rc-2`, a46f5b8) shows the
factor of 1.33 to be high (the extraction gives 0.91 of the estimate on nets of 20 fF or more).
Every open item stands in `signoff/pending` with its latest figure. The RTL is frozen at commit b1c08e7 (specification, section 1); each later
change has its reason in `runs/`.

Known weaknesses, each also in `signoff/pending` or a run record:

- Sign-off's `drc` deck drops M1 to M3 spacing markers at short edges and reads a sample of windows; the
  own check `scripts/drc/metal_spacing.sh` stands in (`drc_short_edges`). It does not measure the
  corner-to-corner rule M1.S.6, and what gives 286 of the partition's M1.S.2 markers, between two shapes
  of one placed cell, their short edge was not traced (record `runs/metal_spacing.rst`).
- The top's 542 M1 to M3 gaps under 18 nm lie at the router's violations left after its four passes
  (`spacing-2`, 8f900e3; `metal_spacing_fia`), and the partition's and top's via pads break the manual's
  tip rules (`metal_spacing_fia_plane`); the rest of sign-off was not run on the top of `top-route-9`.

- The tests of the restart confirm, plane queue fill, header count and hold bound (record
  `runs/function_fixes.rst`, 5909fb5) excuse a missing confirm for an acknowledge that arrives
  within 24 ns of another pair-state cell, need their random `PLANE_RESET` storm to flush an
  acknowledge (it does with the fixed seed), and sweep timing to meet their races without showing,
  on the new RTL, that the race occurred. The far ends time their own hold from the acknowledge
  they send, not from their spray.
- The host ports open on edge 7 after the first `sync_in` on timed hardware and on edge 5 in a
  zero-delay simulation, because `host_aligned_q` on `host_clk` samples `aligned_q` on `core_clk`
  on the edge on which it is set (interface specification, section 7.1). This was found by
  reading `rtl/top/fia_clocking.sv` and has not been simulated with delays.
- The top's detailed routing stops after four passes (`flow/fia/detail_route.tcl`), which left
  3,648 violations in `top-route-6` (a46f5b8), for the sake of run time.

- Top: the clock tree is balanced on placement estimates that take double-width M7 for every
  clock net, and on global routes its registers land about 36 ps later than estimated, most of
  them a few ps over the 350 ps limit and the latest 50 to 90 ps over it; a leaf net's route can
  move its latest register by 70 ps from one routing to the next (`top-grt-10`, cba5c93). Detailed
  routing leaves 157 violations after its 13 bounded passes (`top-route-5`, 33d9120); later passes take 12 to 18 minutes
  each and never removed the trunk's 12 M6 markers (record `runs/top_trunk.rst`, sections 10
  and 11). The partition's reset pins show as unconstrained endpoints in the top's placement gates
  (`place_gates_fia`).
- Partition mutants that survive: the reset value of `current_buffer` (two), reachable only by a
  cell without word 0; bit 0 of the alignment position's increment while hunting, which seems to
  change no output but was not proved; bit 21 of the lock-loss counter (2^21 lock losses).
- The top's bench reaches the first cycle after a plane reset only through the design's present
  timing; it does not run the top from random starts, and times the pair-state rotation at 100 ns
  a turn only. `TX_CELLS` counts a cell picked in the first two cycles of a plane reset, which
  then never leaves (interface specification, section 6.2).
- The flow's final report on the routed top reads a worst setup slack of +171.4 ps at SS
  (`build/fia/reports/9_final.rpt`, `top-route-5`, 33d9120) where sign-off reads -103.2 ps; the
  final stage does not set propagated clocks, so its report is taken to time with ideal clocks.
  This was found by reading the script and has not been tested. Only sign-off's figures are used.
- The flow's extraction and sign-off's differ by a few ps on single paths, so the routed hold ECO
  works with a 10 ps margin.
- The top's global-routing estimates give 1.23 to 1.41 times less wire capacitance than the
  extraction on the five nets compared (`top-cal-1`, 9ebf2c6), while on the partition the
  platform's layer figures match its extraction (0.97 of the total) and its estimate lies above
  it (`fit-rc-1`, 1778c84, excerpt `runs/fit_rc_1.txt`). The top's stages therefore take the
  capacitance times 1.33 (`settings(layer_rc)`), a factor from five nets only; on the routed top
  of `top-route-6` (a46f5b8) the extraction gives 0.55 to 0.91 of that estimate by net size, and the fit on
  its wires (`fit-rc-2`, a46f5b8) gives 1.11 times the platform's capacitance in total (M6 1.15,
  M7 1.24), so the factor was too high. The stages now take 1.21 (commit 2b1b634), from the extraction
  at 0.91 of the estimate on nets of 20 fF or more; the top routed on 1.21 (`top-route-7`, 8ce27d7) reads
  setup -180.7 ps on its last global routes and -124.6 ps on sign-off's extraction, and no wire fit
  has been made on it.
  Resistance keeps the platform's figures. The top's repair on extracted
  wires (`top-eco-1`, 8659a95, excerpt `runs/top_eco_1.txt`) stopped in detailed routing with `DRT-1231` on a pin that it had not touched; the
  cause was not traced, and the stage is left out of the default flow. More passes on the routed
  top of `top-route-6` (a46f5b8) stopped the same way, and ran once that pin's net lost its wires
  (`top-route-6b`, a46f5b8, 3,648 to 2,299 violations in four passes); the ECO routing does not yet do so.
- The top's tree stage now moves leaf buffers to their pins and stops on one left over 20 um
  (`flow/scripts/cts_feeds.tcl`; 114 moved, farthest 10.0 um in `top-grt-18`, a46f5b8); its
  effect on sign-off's clock slew has not been measured, since that top is not routed.
- The incremental global router stops with `GRT-0228` (an edge usage of 65,535) beside SRAM
  pins when repair changes a net (`top-grt-17`, b0aaa32; `top-grt-18`, a46f5b8); the repair round and the hold
  passes then route the level again in full, which moves other nets, so setup on global routes
  swings from round to round (-184.8, -301.7, -200.2 ps in `top-grt-18`) instead of converging.
  The stage now routes once and repairs once on the incremental router (be2847c), and in
  `top-grt-20` that round stopped at the first move of `repair_timing`, after `repair_design`, so
  the routed top of `top-route-7` had no setup repair on global routes. A probe that ends the
  incremental router after `repair_design` and starts it again (`grt-probe-1`, be2847c) ran without the
  error, and the stage now does so (392d216): in `top-grt-21` both rounds ran. The slow functional hold
  pass still stopped at the first move of setup repair, also in a round of its own, and now keeps its
  hold round's database there (c3d8895, `top-grt-21b`), so that pass repairs no setup on this top. The
  cause inside the router was not traced.
- `extract_parasitics` alone leaves most of the timer's drivers unannotated in the session that
  extracts (108,465 at the top, 27,276 in the partition), so the routed-database ECOs and the
  partition's timing views were made on timing without wires until commit 4595ece, which writes the
  SPEF and reads it back (`flow/scripts/extract.tcl`; `eco-spef-1`, 8ce27d7; `abstract-probe-1`, e350e41). Every top
  layout routed so far was built on the earlier views; the top's layout of `top-route-7` has only
  its ECOs on the new ones (`top-signoff-4`).
- On global routes most of the top's setup misses end on SRAM write-data pins: the SRAM clock
  tap comes 143 ps before the launching registers (238.6 against 381.8 ps), which the longest
  paths into the queue SRAMs cannot afford (`top-grt-18`, a46f5b8, record `runs/top_rc.rst`).
- Padding `u_reseq.u_window`'s registers and logic at legalization did not clear the router's
  hot spot in the band (3 to 9 overflowed gcells left there, `top-grt-17`, b0aaa32); the spot is no
  denser in cells than its neighbours, and its overflow is east-west traffic through the band.
- `repair_design` left the top's 68-pin test-enable net of the `u_reseq.g_plane` clock gates
  (`net11999`, one BUFx24) at 442 to 454 ps of slew, over the 320 ps limit, in `top-eco-1`
  (8659a95); why it did not buffer it was not traced (`fia:electrical:slew` in `signoff/pending`).

The targets of the specification against what has been measured are given below. Each figure
names its run (see `runs/README.rst`) and the commit it was made from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput, host always offering | 93.75% | 96.61% | bench `workload`, 891365c |
| Egress throughput, fabric always offering | 93.75% | 95.38% | bench `workload`, 891365c |
| One-way traffic, both directions | 93.75% | ingress 95.51%, egress 94.92% while receiving from 15 sources and sending to 16; ingress 97.72% toward 15 | bench `one_way`, 891365c |
| Mutants caught, all modules and control logic | 85% of 30, 70% of 20 | top 93.3% (28 of 30), 80.0% (16 of 20), the same again on the changed RTL (`function-20`, 5909fb5); partition 86.7% of 30, 95.0% of 20 by the design's own bench | `mutants_4`, 133cf93; `plane-signoff-14`, 677aaf6 |
| Code coverage, lines and branches | 90% | top 98.9%, 98.5% (`coverage_1`, bc1e49a); partition 97.9%, 96.8% (`plane-signoff-14`, 677aaf6); both by the design's own bench | as given |
| Transmit latency equal in all four partitions | equal | 3 ns on every plane | bench `tx_latency`, 891365c |
| Partition timing, SS/TT/FF, both modes | setup and hold met | setup +13.4 ps, hold +8.3 ps, worst over both modes at SS, TT and FF | `plane-signoff-19`, 392d216 |
| Partition DRC, LVS, routing, antenna | clean | sign-off: no DRC or router marker, LVS traced; ASAP7 has no antenna rules (`plane-signoff-14`, 677aaf6; again in `plane-signoff-20`, 8f900e3, where `drc` read 36 of the die's 88 windows). Own metal spacing check on the whole GDS: no M1 to M3 gap under 18 nm, but the design rule manual's tip rules broken at 8,942 places on M1 (worst 18.0 nm against 25 and 31) and 1,028 on M3 (21.0 against 25), at the router's via pads, **open** (`spacing-1`, 8f900e3, excerpt `runs/spacing_1.txt`, record `runs/metal_spacing.rst`; a routing outside the flow with stricter end-of-line rules cut the M1 places to 1,519 and the M3 ones to 955, `eol-probe-1`, 8f900e3) | as given |
| Partition power and IR drop | 1% of the supply | 7.00 mW on the workload; drop 0.33% | `plane-signoff-19`, 392d216 |
| Partition gate simulation | every run passes from random starts | 22 of 22, synthesized and final netlists, from three seeds and all ones | `plane-signoff-14`, 677aaf6 |
| Partition utilization | 62% within half a point | 62.2% after routing | `physical-7`, 677aaf6 |
| Partition cells | about 21,000 (ceiling 42,000) | 21,726 synthesized | `plane-signoff-14`, 677aaf6 |
| Partition clock below its pin, SS, tree stage | `core_clk` about 230 ps | `core_clk` 243.7 ps, `link_clk` 230.6 ps, `rx_clk` 224.3 ps; the routed view gives about 160 ps for `core_clk` (design review, row D5) | `plane-route-8`, 677aaf6 |
| Top clock at its tree stage, SS | `core_clk` 350 ps, `host_clk` 420 ps | `core_clk` registers 318 ps mean, 337 ps latest; `host_clk` 311 to 339 ps; SRAM pins 222 to 237 ps (placement estimates); on global routes, `core_clk` registers 354.9 ps at the median, 365.4 ps at 90%, 442.6 ps latest, gated `host_clk` registers 358.9 ps mean, 406.3 ps latest; on the routed top, sign-off's mean `core_clk` register arrival 365.0 ps, `host_clk` 314.7 ps, **open** | `top-trunk-9`, 6b34130; `top-grt-10`, cba5c93; `top-signoff-2` on `top-route-5`, 33d9120 |
| Top power and IR drop | 2% of the supply at the top | sign-off on the routed top with the bump array: 1.88% (13.2 mV), 160.0 mW on the workload, met; the first routed top had 4.28% and 4.41% | `top-signoff-2` on `top-route-5`, 33d9120; `top-signoff-1`, ed089a9 |
| Top cells | about 72,000 logic cells (ceiling 144,000) | 80,035 synthesized at NUM_SOURCES = 16 (72,426 without buffers) | `ci-2` top synthesis, 9571388 |
| Die area | at most 114,600 um2 | 441.288 x 259.47 um, 114,502 um2 | `top-place-9`, 07e3c9e |
| Top timing, routing, GDS, full `signoff` | SIGNOFF PASS | routed top of the changed RTL, sign-off without `drc` and the function groups: after the ECOs on wires read back from SPEF, setup -72.0 ps SS (3 endpoints), hold -12.4 ps FF, 289 slews over at SS (`top-signoff-4`, 392d216); before them setup -124.6 ps SS, hold -15.7 ps FF, 352 slews over at SS, 2,785 router violations, 171 shorted groups in LVS, **open**; on that database sign-off's `drc` breaks 12 rules (226 markers in 234 windows) at the router's violations (`top-drc-1`, 392d216, excerpt `runs/top_drc_1.txt`); on the top built again (`top-route-9`, 0a8c2b4, 5,093 router violations) `drc` with `--seed 1` breaks 14 rules with 300 markers on M4 to M7 and V3 to V6 (`top-drc-2`, 74c2137, excerpt `runs/top_drc_2.txt`), and the own metal spacing check finds 542 M1 to M3 gaps under 18 nm at the router's violations, which the deck does not report (`spacing-2`, 8f900e3); `gatesim` there failed test `pair_state,hold_bound` from one random start on a testbench fault and passes 24 of 24 with the testbench mended (`top-gs-2`, 02b1ede, excerpt `runs/top_gs_2.txt`, record `runs/function_fixes.rst`, section 11); before the change: setup -103.2 ps SS, hold -37.6 ps FF, 157 router violations, 20 shorted groups | `top-signoff-3` on `top-route-7`, 8ce27d7; `top-signoff-2` on `top-route-5`, 33d9120; LVS `top-signoff-2-lvs2`, ec398d7 |
| Channels between partitions | at most 10 um | 7.992 um | `physical-2`, ed089a9 |
| Scan chain balance and flush | chains of a level within 1%, every chain flushes | partition 1,625 to 1,626 flops, 4 chains flush clean on the final netlist (`scan-flush-7`); top 1,675 to 1,676 flops, 24 chains flush clean on the placed netlist (`top-place-8`, 23b1f4c); on the final netlist of the changed RTL the top's eight chains hold 1,689 to 1,690 flops and all 24 flush clean, 3,388 shifts (`scan-flush-8` on `top-route-7`, 8ce27d7) | as given |
| SLVT share of cells | at most 32% | partition 7.4% routed; top 14.6% after the Vt ECO for setup on `top-route-7` (`physical-8`, 392d216), 7.6% on the first routed top | `physical-7`, 677aaf6; `physical-8`, 392d216; `physical-2`, ed089a9 |
| Four-state reset check | no unknown control output | none of 68,373 samples unknown | `xcheck-3`, 4f250ec |
| Clock insertion and skew, flat; flat timing and crossing report | limits of the specification, every slack non-negative | routed top of the changed RTL, **open**: `core_clk` 444.3 ps and `host_clk` 517.9 ps at the top at SS, skew 188.9 ps, `core_clk` against `link_clkN` in the partitions 15.6 ps, setup -264.7 ps flat at SS, 2 failing crossing rows, flat hold on the receive and transmit clocks met; first pass: `core_clk` 1,110.1 ps, skew 563.1 ps, 42 failing crossing rows | `flat-2` on `top-route-7`, 8ce27d7 (excerpt `runs/flat_2.txt`); `flat-1`, ed089a9 |
| Hand-off views, every view read back | both levels | partition: 13 views read back clean; top: a final database exists (`top-route-5`, 33d9120) but its hand-off views have not been built, **open** | `handoff-1`, 7133a22 |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), OpenSTA (`sta`) and `make`. `make model` also needs
the Debian package `rumur` and a C compiler.

## Use

The test command is `make test`. It runs the function checks of `signoff`
(lock, design, testbench, coverage, mutants) for both levels, the partition's flow through
placement with its gates, the top's synthesis, the early sign-off of both
levels, the test of the metal spacing check and the floorplan check. `.ci/run` installs what is missing and calls
it.

| Target | What it does |
|---|---|
| `make test` | the landing checks above |
| `make bench` | the testbench under `signoff` |
| `make model` | the two Murphi protocol models |
| `make place-plane`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make gds-plane`, `make gds-top` | clock trees (the top's on its scripted trunk), hold repair, routing, the routed hold ECO, fill and GDS of a level |
| `make gds-top TOP_ECO=flow/fia/eco.tcl` | the same, with the top's repair on extracted wires and the routing of its changed nets after the hold ECO (record `runs/top_eco.rst`; not part of the default flow) |
| `make clock-routes-top` | the top's clock arrivals at its gated-tree stage on placement estimates and on global routes without repair, by band leaf, with the latest registers' clock paths |
| `make ir-top`, `make report-banks-top` | the top's static IR drop estimate on its placed database, and the bank SRAMs' wire lengths |
| `make abstract-plane` | the partition's LEF and one Liberty view a corner, after global routing and after routing |
| `make report-plane`, `make report-top` | placed timing by clock, both modes, slow corner |
| `make signoff` | both levels from the RTL to GDS, `signoff run` of each, then the four-state reset check, the scan flush, the physical report, flat timing with its crossing and clock reports, and the metal spacing check |
| `make metal-spacing` | the own M1 to M3 spacing check by edge length on each level's whole GDS (`metal-spacing-plane`, `metal-spacing-top` for one level), reports in `build/reports/metal_spacing/` |
| `make handoff` | the hand-off views of each level (GDS, LEF, DEF, Liberty, netlists, SPEF, SDC, reports) from its final database into `build/handoff/`, each read back; it never starts the flow, and fails on a missing or stale input |

The project's own checks are `scripts/xcheck/run.sh` (four-state reset
check in Icarus), `scripts/scan_flush/run.sh` (chain trace and shift of
every chain on a final netlist), `scripts/physical/physical.sh` (partition
utilization, channel widths, SLVT share) and `scripts/timing/flat_sta.sh`
(flat timing of both levels' final netlists with each partition's SPEF, the
crossing report by clock pair, clock skew and insertion, and the slack through
each partition's pins), each failing on a missing input or report section.
`scripts/drc/metal_spacing.sh` measures the design rule manual's five M1 to M3
spacing rules by edge length on a whole GDS; it stands in for sign-off's `drc`
there, whose deck drops the gaps at short edges and reads a sample of a large
die's windows (`drc_short_edges` in `signoff/pending`, record
`runs/metal_spacing.rst`), and `make test` checks that it fails on a layout with
a gap under each rule's limit. `scripts/handoff/readback.sh` reads every hand-off view back in OpenROAD,
OpenSTA and KLayout, and `scripts/handoff/compare_views.sh` compares the top's
timing through the partition's views with flat timing. `signoff` does not
measure these.

Every stage writes a database under `build/LEVEL/` and reruns only when the
content of its inputs changes. `build/` is best made a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `sram/` SRAM wrappers, `plane/` the partition, `top/` the top |
| `tb/`, `model/`, `tests/cases/` | testbench, reference and far-end models, generated check vectors |
| `model/murphi/` | protocol models |
| `constraints/` | one SDC per level and mode |
| `flow/`, `scripts/` | flow settings and stages, CI and floorplan checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, run records, layout pictures |
