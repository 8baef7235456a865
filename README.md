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

![Placed top level](runs/fia_place.png)

The placed top (run `top-place-6`, commit b2d1346): the four partitions on the south edge,
the plane queues on the flanks and the resequencing banks in the centre.

## Status

The design is **not signed off**. RTL, testbench, protocol models,
constraints and the flow through global placement exist at full size for
both levels. Clock trees, routing, GDS and the full `signoff` run have not
been done. Every miss that a check measures stands in `signoff/pending`, and is marked **open** below.

The targets of the specification against what has been measured are given
below. Each figure names its run (see `runs/README.rst`) and the commit it was
made from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput, host always offering | 93.75% | 96.61% | bench `workload`, 891365c |
| Egress throughput, fabric always offering | 93.75% | 95.38% | bench `workload`, 891365c |
| One-way traffic, both directions | 93.75% | ingress 95.51%, egress 94.92% while receiving from 15 sources and sending to 16; ingress 97.72% toward 15 | bench `one_way`, 891365c |
| Mutants caught, all modules and control logic | 85% of 30, 70% of 20 | 90.0% (27 of 30), 70.0% (14 of 20) | `ci-2` (`make test`), 9571388 |
| Transmit latency equal in all four partitions | equal | 3 ns on every plane | bench `tx_latency`, 891365c |
| Partition placed timing, core_clk, SS, 5% OCV | about 5% of the period | +137.9 ps, no TNS | `plane-place-3`, 9571388 |
| Top placed timing, core_clk, SS, 5% OCV | about 5% of the period | +0.5 ps, no TNS | `top-place-6`, b2d1346 |
| Partition utilization | 62% | 59.3% placed, aimed to land near 62% after the tree | `plane-place-3`, 9571388 |
| Channels between partitions | at most 10 um | 7.992 um | `top-place-6`, b2d1346 |
| Partition cells | about 21,000 (ceiling 42,000) | 21,874 synthesized | `plane-place-3`, 9571388 |
| Top cells | about 18,000 (size bar 54,000) | 80,035 synthesized at NUM_SOURCES = 16 (72,426 without buffers), **open** | `ci-2` top synthesis, 9571388 |
| Scan chain length | about 1,500 flops | 1,626 partition (`plane-place-3`, 9571388), 1,619 top (`top-place-6`, b2d1346), **open** |
| SLVT share of cells | at most 32% | 5.0% partition, 9.8% top, at synthesis | `plane-place-3` and `ci-2`, 9571388 |
| Setup and hold uncertainty, port budgets, derates | as specified | in the SDC of both modes, early sign-off passes on both levels | `ci-2` (`make test`), 9571388 |
| Clock skew and insertion delay | 80 / 100 ps, 350 to 700 ps | not measured: no clock tree yet | |
| Static IR drop | 2% top, 1% partition | not measured | |
| Routing, DRC, LVS, full `signoff` | SIGNOFF PASS | not run | |
| Crossing report by clock pair, mode and corner | all slacks non-negative | not run | |
| Top placement gates (constrained endpoints, macro legality) | none unconstrained | 1,036 SerDes transmit endpoints unconstrained through the partition view, **open** | `top-place-6`, b2d1346 |
| Top placed timing, receive clocks | within 5% of 4 ns | -38 to -195 ps on scan_in paths into a partition in functional mode, **open** | `top-place-6`, b2d1346 |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator 5, and `make`. `make model` also needs the
Debian package `rumur` and a C compiler.

## Use

The test command is `make test`. It runs the function checks of `signoff`
(lock, design, testbench), the partition's flow through global placement with
its gates, the top's synthesis, the early sign-off of both levels and the
floorplan check. `.ci/run` installs what is missing and calls it.

| Target | What it does |
|---|---|
| `make test` | the landing checks above |
| `make bench` | the testbench under `signoff` |
| `make model` | the two Murphi protocol models |
| `make place-plane`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make abstract-plane` | LEF and one Liberty view a corner of the placed partition |
| `make report-plane`, `make report-top` | placed timing by clock, both modes, slow corner |
| `make signoff` | `signoff run` of both levels |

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
