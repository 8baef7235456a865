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

The routed partition (run `plane-route-1`, layout made by the flow at commit 521a736): 20,688 logic
cells in a 98.28 x 72.9 um outline, routed on M2 to M5 with no DRC marker. The top placed in
the raised outline with its banks halfway up the band is in `runs/fia_place_pass2.png` (run
`top-grt-3`, commit dc6f1a5), and the top of the first pass in `runs/fia_place_pass1.png` (run `top-cts-1`,
commit 521a736).

## Status

The design is **not signed off**. The partition `fia_plane` is routed, streamed to GDS and
has a full `signoff` run (`plane-signoff-4`, commit 17fa8aa, layout from 521a736): SIGNOFF
OPEN, with 26 checks passing, among them DRC, LVS, routing, IR drop, power, equivalence,
gate simulation, bench, coverage and mutants, and only `slack` open, on hold. Gate
simulation has passed since the testbench fixes of `runs/gatesim_causes.rst`. The top `fia` is placed in a
die raised to 426.6 x 256.5 um, has clock trees and hold repair, and routes globally with
little overflow (`runs/top_route.rst`), but is not detailed-routed, so it has no GDS and no
full `signoff` run. The RTL is frozen at commit b1c08e7 (specification, section 1); a later RTL
change needs a reason recorded in `runs/`. Every miss that a check measures stands in
`signoff/pending`, and is marked **open** below.

The targets of the specification against what has been measured are given
below. Each figure names its run (see `runs/README.rst`) and the commit it was
made from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput, host always offering | 93.75% | 96.61% | bench `workload`, 891365c |
| Egress throughput, fabric always offering | 93.75% | 95.38% | bench `workload`, 891365c |
| One-way traffic, both directions | 93.75% | ingress 95.51%, egress 94.92% while receiving from 15 sources and sending to 16; ingress 97.72% toward 15 | bench `one_way`, 891365c |
| Mutants caught, all modules and control logic | 85% of 30, 70% of 20 | top 93.3% (28 of 30), 70.0% (14 of 20); partition 86.7% (26 of 30), 95.0% (19 of 20) | `ci-3`, 17fa8aa; `plane-signoff-4`, 17fa8aa |
| Code coverage, lines and branches | 90% | top 98.9%, 98.5%; partition 97.9%, 96.8%; both by the design's own bench | `ci-3`, `plane-signoff-4`, 17fa8aa |
| Transmit latency equal in all four partitions | equal | 3 ns on every plane | bench `tx_latency`, 891365c |
| Partition timing, signed off, SS/TT/FF | setup and hold met | setup +22.0 ps SS; hold -228.0 ps functional and -370.3 ps shift at SS, **open** | `plane-signoff-4`, 17fa8aa |
| Partition DRC, LVS, routing, antenna | clean | no DRC or router marker, LVS traced; ASAP7 has no antenna rules | `plane-signoff-1`, 521a736 |
| Partition power and IR drop | 1% of the supply | 7.20 mW on the workload, 0.26% (1.81 mV) | `plane-signoff-1`, 521a736 |
| Partition gate simulation | every run passes from random starts | 22 of 22, synthesized and final netlists, from three seeds and all ones | `plane-gatesim-5`, cc6cd96; `plane-signoff-4`, 17fa8aa |
| Top timing after clock tree and hold repair | met | hold -221.5 ps at FF after 8,159 hold buffers, with the 1,024 SerDes receive bits left unrepaired, **open** | `top-grt-3`, dc6f1a5 |
| Top routing, GDS, full `signoff` | SIGNOFF PASS | global routing overflow 837 (802 on M6) after 15 passes; not detailed-routed, no GDS, no full `signoff` run, **open** | `top-grt-3`, dc6f1a5 |
| Partition utilization | 62% | 67.5% after routing, **open** | `plane-route-1`, 521a736 |
| Channels between partitions | at most 10 um | 7.992 um | `top-cts-1`, 521a736 |
| Partition cells | about 21,000 (ceiling 42,000) | 20,688 logic cells routed | `plane-signoff-1`, 521a736 |
| Top cells | about 18,000 (size bar 54,000) | 80,035 synthesized at NUM_SOURCES = 16 (72,426 without buffers), **open** | `ci-2` top synthesis, 9571388 |
| Scan chain length and flush | about 1,500 flops, every chain flushes | 1,626 partition, 1,676 top, **open**; the routed partition flushes clean, and the top after hold repair fails chain 23 on the cloned host clock mux, **open** | `plane-route-1`, `top-cts-1`, 521a736; `scan-flush-2`, 3c8fef5 |
| SLVT share of cells | at most 32% | 4.9% partition routed, 7.6% top after hold repair | `plane-route-1`, `top-cts-1`, 521a736 |
| Clock insertion, core_clk | 350 ps top, 600 ps partition registers | top 548.6 ps (estimated wires), **open**; partition 240 ps below its pin, signed off | `top-grt-3`, dc6f1a5; `plane-signoff-1`, 521a736 |
| Clock skew against divided clocks | 80 ps | host_clk 283.5 ps after core_clk at the top, link_clk 382 ps after it in the partition, **open** | `top-grt-3`, dc6f1a5; `plane-signoff-1`, 521a736 |
| Top sign-off constraints after hold repair | every register clocked, no unconstrained endpoint | 513 registers behind the host output clock gate had no clock (`top-early-1`), because the tree builder cloned the host clock mux for that gate; with the clone merged back, they arrive 2.9 to 3.1 ns after the clock, since the tree builder builds no tree behind that gate, **open** | `top-early-1`, 521a736; `top-grt-4`, 6b6e9c5 |
| Top receive-clock paths after the tree | within the one-period bound | scan_in into a partition chain that starts on a receive flop -29.8 ps at SS, **open** | `top-cts-1`, 521a736 |
| Flat timing and crossing report by clock pair | all slacks non-negative | not run: the top is not routed | |
| Four-state reset check | no unknown control output | `serdesN_tx_data` unknown from power-on to the first `link_clk` edge, **open** | `xcheck-1`, 6f0216e |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), OpenSTA (`sta`) and `make`. `make model` also needs
the Debian package `rumur` and a C compiler.

## Use

The test command is `make test`. It runs the function checks of `signoff`
(lock, design, testbench, coverage, mutants), the partition's flow through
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
