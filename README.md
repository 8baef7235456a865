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

The routed partition of the second pass (run `plane-route-3`, commit a88cdb1): 20,552 logic
cells in a 102.168 x 75.87 um outline at 60.7% utilization, routed on M2 to M5 with no DRC marker.

![Routed top](runs/fia_route.png)

The first routed top (run `top-route-1`, commit ed089a9): the four partitions of the first pass
along the bottom, the 16 SRAMs and the top's logic in the 426.6 x 256.5 um die, routed on M2 to M7
with 14,247 router violations left after three passes. The top placed in the raised outline is in
`runs/fia_place_pass2.png` (run `top-grt-3`, commit dc6f1a5), and the top of the first pass in
`runs/fia_place_pass1.png` (run `top-cts-1`, commit 521a736). The top placed in the new 441.288 x
259.47 um die around the routed partition of the second pass is in `runs/fia_place_pass3.png`
(run `top-tree-3`, commit d94b207).

## Status

The design is **not signed off**. The partition `fia_plane` is **signed off**: its second pass
(record `runs/plane_pass2.rst`) balances the link and bypassed trees against `core_clk`,
repairs hold at both corners before and after global routing, and grows the core to the 62%
outline; its full `signoff` run (`plane-signoff-9`, commit a88cdb1, after the first RTL change
since the freeze, which keeps a cell sent in the first cycle after a plane reset) ends in
**SIGNOFF PASS**, with every check passing, among them slack in both modes at SS, TT and FF,
DRC, LVS, routing, IR drop, power, equivalence, gate simulation, bench, coverage and mutants. The top `fia` has not
been built around this partition yet. Its figures below are from the first pass, built around
the first partition outline: routed, streamed to GDS with the four hardened partitions and
signed off in full (`top-signoff-1`, layout of `top-route-1`, commit ed089a9) with **SIGNOFF
FAIL**. It passes lock, design, placement, grid, bench, equivalence, coverage, gate simulation
(22 of 22), mutants, parasitics, corners, power and rtl, and fails structure and crossings
(since mended in the configuration, `top-signoff-fix-1`), macros, electrical, slack, lvs and ir;
the record is `runs/top_signoff.rst`. The flow now builds the top in the 441.288 x 259.47 um die
against the routed partition's views. The flat timing, crossing and clock reports exist for
every mode and corner of the first pass and fail (`flat-1`). The RTL is frozen at commit b1c08e7
(specification, section 1); a later RTL change needs a reason recorded in `runs/`. Every miss
that a check measures stands in `signoff/pending`, and is marked **open** below.

Known weaknesses, each also in `signoff/pending`, `runs/plane_pass2.rst` or `runs/bench_mutants.rst`:

- Four partition mutants survive (`plane-signoff-9`, a88cdb1): the reset value of
  `current_buffer` (two), which only a cell without word 0 could show; a bit of the alignment
  position's increment while hunting, which seems to change no output but was not proved; and
  bit 21 of the lock-loss counter, which takes 2^21 lock losses.
- The tree builder moves a clock mux to the middle of its registers after the tree stage has put
  the divider beside it (14 um in the partition, 73 um at the top).
- The top's bench reaches the spray's first cycle after a plane reset only through the design's
  present timing, which a probe in a copy of the bench confirmed; a later change of that timing
  would move the pick without failing the run. The bench does not run the top from random starts,
  and it times the pair-state rotation at 100 ns a turn only.

The targets of the specification against what has been measured are given
below. Each figure names its run (see `runs/README.rst`) and the commit it was
made from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput, host always offering | 93.75% | 96.61% | bench `workload`, 891365c |
| Egress throughput, fabric always offering | 93.75% | 95.38% | bench `workload`, 891365c |
| One-way traffic, both directions | 93.75% | ingress 95.51%, egress 94.92% while receiving from 15 sources and sending to 16; ingress 97.72% toward 15 | bench `one_way`, 891365c |
| Mutants caught, all modules and control logic | 85% of 30, 70% of 20 | top 93.3% (28 of 30), 80.0% (16 of 20); partition 90.0% (27 of 30), 95.0% (19 of 20) | `mutants_4`, 133cf93; `plane-signoff-9`, a88cdb1 |
| Code coverage, lines and branches | 90% | top 98.9%, 98.5% (`coverage_1`, bc1e49a); partition 97.9%, 96.8% (`plane_bench_4`, bc1e49a); both by the design's own bench | `coverage_1`, `plane_bench_4`, bc1e49a |
| Transmit latency equal in all four partitions | equal | 3 ns on every plane | bench `tx_latency`, 891365c |
| Partition timing, signed off, SS/TT/FF | setup and hold met | setup +37.5 ps, hold +0.6 ps, worst over both modes at SS, TT and FF | `plane-signoff-9`, a88cdb1 |
| Partition DRC, LVS, routing, antenna | clean | no DRC or router marker, LVS traced; ASAP7 has no antenna rules | `plane-signoff-9`, a88cdb1 |
| Partition power and IR drop | 1% of the supply | 6.63 mW on the workload, 0.35% (2.48 mV) | `plane-signoff-9`, a88cdb1 |
| Top power and IR drop | 2% of the supply at the top | 157.6 mW with the four partitions; 4.28% on VDD and 4.41% on VSS, **open** | `top-signoff-1`, ed089a9 |
| Partition gate simulation | every run passes from random starts | 22 of 22, synthesized and final netlists, from three seeds and all ones (`plane-signoff-9`, a88cdb1); the partition's own bench passes from seeds 1 to 20 of `+verilator+rand+reset+2` on the RTL, and sign-off runs seeds 3 and 6 (`plane_bench_4`, bc1e49a) | `plane-signoff-9`, a88cdb1; `plane_bench_4`, bc1e49a |
| Top timing, signed off, SS/TT/FF | setup and hold met | setup -964.4 ps SS, -437.9 TT, -245.4 FF; hold -445.5 ps SS, -389.6 FF; 4,128 pins over the slew limit at SS, **open** | `top-signoff-1`, ed089a9 |
| Top routing, GDS, full `signoff` | SIGNOFF PASS | routed with 14,247 router violations after three passes (global overflow 1,218), GDS streamed, SIGNOFF FAIL: structure and crossings (mended since), macros, electrical, slack, lvs (942 shorts), ir, **open** | `top-route-1`, `top-signoff-1`, ed089a9 |
| Partition utilization | 62% | 60.7% after routing | `physical-4`, a88cdb1 |
| Channels between partitions | at most 10 um | 7.992 um | `physical-2`, ed089a9 |
| Partition cells | about 21,000 (ceiling 42,000) | 20,552 logic cells routed | `plane-signoff-9`, a88cdb1 |
| Top cells | about 72,000 logic cells (ceiling 144,000) | 80,035 synthesized at NUM_SOURCES = 16 (72,426 without buffers) | `ci-2` top synthesis, 9571388 |
| Scan chain balance and flush | chains of a level within 1%, every chain flushes | placed: partition 1,625 to 1,626 flops, top 1,675 to 1,676 (0.06%), every chain starting and ending on `core_clk` with a lockup latch at each tree change; both placed netlists flush clean on all 24 chains; the routed levels still have the old chains | `plane-place-4`, `top-place-8`, 23b1f4c |
| SLVT share of cells | at most 32% | 4.6% partition routed (`physical-4`, a88cdb1); 7.6% top routed (`physical-2`, ed089a9) | `physical-4`, a88cdb1; `physical-2`, ed089a9 |
| Clock insertion, flat | `core_clk` 350 ps top, 600 ps partition registers; divided clocks 420 and 700 ps | at SS: `core_clk` 1,110.1 ps top and 643.1 to 767.3 ps partitions, `host_clk` 861.9 ps, `link_clk` 1,053.3 to 1,177.8 ps, **open** | `flat-1`, ed089a9 |
| Clock skew, flat | 80 ps in a domain and against divided clocks, 100 ps through the hierarchy | at SS: `core_clk` 563.1 ps at the top, 125.1 to 358.7 ps top to partition, `host_clk` 226.7 ps and `link_clk` 432 ps from `core_clk`, **open** | `flat-1`, ed089a9 |
| Top sign-off constraints | every register clocked, no unconstrained endpoint | every register clocked and every endpoint constrained in both modes (`constrained`, 19 of 19); the 513 registers behind the host output clock gate get their tree in a second tree session | `top-signoff-1`, ed089a9 |
| Top receive-clock paths | within the one-period bound | the partition chains now start and end on `core_clk`, but the top is placed against the second pass's views, whose chains end on receive registers: placed func setup -996.2 ps at SS on the 16 partition scan outputs, **open** | `top-place-8`, 23b1f4c |
| Flat timing and crossing report by clock pair | all slacks non-negative | func setup -982.3 ps SS, hold -463.2 ps SS; shift hold -989.1 ps SS; 42 failing crossing rows, **open** | `flat-1`, ed089a9 |
| Four-state reset check | no unknown control output | `serdesN_tx_data` unknown from power-on to the first `link_clk` edge, **open** | `xcheck-2`, a702b01 |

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
levels and the floorplan check. `.ci/run` installs what is missing and calls
it.

| Target | What it does |
|---|---|
| `make test` | the landing checks above |
| `make bench` | the testbench under `signoff` |
| `make model` | the two Murphi protocol models |
| `make place-plane`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make gds-plane`, `make gds-top` | clock trees, hold repair, routing, fill and GDS of a level |
| `make abstract-plane` | the partition's LEF and one Liberty view a corner, after global routing and after routing |
| `make report-plane`, `make report-top` | placed timing by clock, both modes, slow corner |
| `make signoff` | both levels from the RTL to GDS, `signoff run` of each, then the four-state reset check, the scan flush, the physical report and flat timing with its crossing and clock reports |

The project's own checks are `scripts/xcheck/run.sh` (four-state reset
check in Icarus), `scripts/scan_flush/run.sh` (chain trace and shift of
every chain on a final netlist), `scripts/physical/physical.sh` (partition
utilization, channel widths, SLVT share) and `scripts/timing/flat_sta.sh`
(flat timing of both levels' final netlists with each partition's SPEF, the
crossing report by clock pair, and clock skew and insertion), each failing on
a missing input or report section. `signoff` does not measure these.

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
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records, layout pictures |
