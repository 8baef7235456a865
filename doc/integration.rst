.. ============================================================================
.. integration.rst : integration notes for the chip team
.. ============================================================================

==============================
Modicane-FIA integration notes
==============================

1 Design
========

Modicane-FIA is the multi-plane fabric interface of the line-card chip,
which carries two of them, one per 200G port group, between the traffic
manager (TM) and a four-plane switch fabric. It is built in ASAP7 for a
1.0 GHz ``core_clk``. The top level ``fia`` holds 16 SRAMs and four
placements of one hardened partition, ``fia_plane`` (``u_plane0`` to
``u_plane3``), each driving two bonded 32 Gb/s SerDes lanes as one 256-bit
word per ``link_clk`` cycle. Ports, formats and registers are given in the
interface specification, and the behaviour behind them in the
specification.

The partition is signed off. Its sign-off run ``plane-signoff-19`` (commit
392d216) ends in SIGNOFF PASS, with all 27 checks passing, on the routed
database of run ``plane-route-12``, whose hold ECO was taken again with
the wire parasitics read back from SPEF. Its views were built from that
database and read back by run ``handoff-2``. Sign-off's ``drc`` reads a
sample of the partition's windows with a deck that drops M1 to M3 gaps at
short edges; the project's own check over its whole GDS (run
``spacing-1``, on the same layout built again as ``plane-route-13``) finds
no gap under the kit's 18 nm, but 8,942 places on M1 and 1,028 on M3,
nearly all where a router via pad lies 18 to 25 nm from another shape, under the
design rule manual's tip-to-side and tip-to-tip limits of 25 to 31 nm.
These stay open. The top is not signed off. Its
final routed database is that of run ``top-route-7`` (commit 8ce27d7), on
which the ECOs were run again with the partition's present views by
sign-off run ``top-signoff-4`` (commit 392d216). Slack, electrical, clock,
LVS and routing checks stay open there, and none of the top's views is
delivered yet. The top's flat
reports (run ``flat-2``) were taken on the same routed database before
those ECOs, with the partition of ``plane-signoff-18``. Each top figure
below names the stage or the earlier pass that gave it, and a figure that
no run has produced is marked as not measured. Runs are those of the table
of runs and its records.

2 Outline and pins
==================

2.1 Partition
-------------

The partition's abstract is given in the following table, as its LEF view
holds it (run ``handoff-2``).

==================  ==========================================================
Item                Value
==================  ==========================================================
outline             102.168 x 75.87 um, class BLOCK, origin at the lower left
orientation         R0, in all four placements
south edge          515 signal pins on M5, x from 1.2 to 101.0 um: the SerDes
                    ports, west to east ``serdes_tx_data``, ``serdes_tx_clk``,
                    ``serdes_rx_clk``, ``serdes_rx_rst_n``, ``serdes_rx_data``
north edge          288 signal pins on M5, x from 1.2 to 100.9 um: transmit and
                    receive words, configuration, ``time_in``, ``sync_in``,
                    ``core_clk``, resets, test and scan
pin shape           0.024 x 0.192 um on the M5 tracks, at the outline
supply pins         ``VDD`` and ``VSS``, 14 M6 straps each, 0.288 x 100.008 um,
                    5.4 um pitch, the two nets 0.384 um apart
obstructions        M1 to M6, one rectangle a layer from x = 1.08 to 101.903 um
                    over the full height
routing inside      signals on M2 to M5, supply on M1, M2, M5 and M6
==================  ==========================================================

Every input of the partition is registered inside it, and every output
leaves a register, except the SerDes clocks.

2.2 Top
-------

The top's outline and pin sides are given in the following table. They are
those of the placed top (run ``top-place-9``, commit 07e3c9e) and of the
specification, section 8. The top's own LEF view does not exist yet.

==================  ==========================================================
Item                Value
==================  ==========================================================
die                 441.288 x 259.47 um, core inset 4.32 um on every side
partitions          R0, lower left at (4.32 + 110.16 N, 8.64) um for plane N,
                    7.992 um channels between them
south edge          2,060 SerDes pins on M5, ``serdesN_*`` straight below
                    partition N's south pins
north edge          1,141 pins on M5: ``host_*``, ``core_clk``, ``rst_n``,
                    ``sync_in``, ``time_in``, ``test_mode``, ``scan_en``,
                    ``scan_in``, ``scan_out``
supply pins         60 M9 bump pins of 2.0 x 10.8 um, 30 ``VDD`` and 30 ``VSS``,
                    10 columns by 6 rows at a 43.2 um pitch
routing             signals on M2 to M7, supply mesh on M8 and M9
==================  ==========================================================

Every switching top port reaches logic through a buffer. The SerDes port
buffers stand in a 4.32 um strip of rows between the die's south edge and
the partitions, and the other port buffers just inside the north pins.

3 Abutment and port budgets
===========================

3.1 Host-side neighbour
-----------------------

The TM abuts the FIA's north edge and takes 800 ps of each 2.000 ns
``host_clk`` period on the host links, leaving the FIA 1.200 ns. The
budgets of every top port are given in the following table.

======================================  ====================  ==========  ============  ============
Ports                                   Clock                 Period, ns  External, ns  Internal, ns
======================================  ====================  ==========  ============  ============
``host_*``                              ``host_clk``          2.000       0.800         1.200
``serdesN_tx_data``                     ``serdesN_tx_clk``    4.000       2.000         2.000
``serdesN_rx_data``                     ``rx_clkN``           3.9996      2.000         1.9996
``time_in``, ``sync_in``                ``core_clk``          1.000       0.450         0.550
``scan_in``, ``scan_en`` (``shift``)    ``core_clk``          10.000      4.000         6.000
``scan_out`` (``shift``)                ``core_clk``          10.000      4.000         6.000
======================================  ====================  ==========  ============  ============

The external delays of the host, time, sync and scan ports count from the
mean clock arrival of the FIA's own registers of that clock, not from the
``core_clk`` pin. The TM's host
registers must therefore be clocked at the same time as the FIA's
``host_clk`` registers, and any difference between them comes out of the
TM's 800 ps. ``host_clk`` is not a port. The TM runs its own divide-by-2
from ``core_clk``, aligned by the same ``sync_in`` pulse (section 4.5), and
``host_phase`` toggles on every ``host_clk`` cycle so that the TM can check
the phase. ``rst_n`` and ``serdesN_rx_rst_n`` are asynchronous, and
``test_mode`` is static.

Because ``host_clk`` is not a port, the top's Liberty views give the host
ports as arcs from ``core_clk``: outputs as clock-to-output arcs and inputs
as setup and hold checks, each measured against its own ``host_clk`` edge,
which falls on a ``core_clk`` edge. The chip must time these pins at the
``host_clk`` period, that is over two ``core_clk`` periods for setup with
the launching edge kept for hold, on the edges that ``sync_in`` selects. The
54 header bits of ``host_in_data`` that the FIA writes itself (bits 55:34
and 31:0) are not read and carry no check.

3.2 SerDes macros
-----------------

The SerDes macros stand at the die's south edge, below the partition that
each one serves, and take 2.0 ns of each 4.0 ns link cycle in both
directions. Transmit data is timed at the die pin against
``serdesN_tx_clk``, the forwarded ``link_clk`` of plane N. Each partition
launches ``serdesN_tx_data`` on ``link_clk``, whose rise falls on every
fourth ``core_clk`` edge, while the partition's timing view gives these
ports as arcs from ``core_clk``. The top's SDC therefore times
``core_clk`` to ``serdesN_tx_clk`` over four periods for setup and keeps
the launching edge for hold, and the testbench asserts that
``serdesN_tx_data`` changes only where ``serdesN_tx_clk`` rises or as
``rst_n`` falls.

The transmit arcs of the partition's views (run ``handoff-2``), from its
``core_clk`` pin, are given in the following table. They rest on the
abstract and are estimates.

======  =========================================  ===================================
Corner  ``serdes_tx_data`` (256 bits), ps          ``serdes_tx_clk``, ps
======  =========================================  ===================================
SS      565.8 to 638.8, latest arrival             149.7
TT      405.5 to 457.2, latest arrival             114.4
FF      168.7 to 187.8, earliest arrival           109.7
======  =========================================  ===================================

Receive data must arrive at the die pins no earlier than the edge of
``serdesN_rx_clk`` that launches it. The top brings the data and the clock
straight from the die pins to the partition, which times the data from its
clock pin and pads it inside to meet the receive registers' hold. Flat hold
on the receive and transmit clocks is met in ``func`` at every corner on the
routed top (run ``flat-2``), at FF by 8.2 ps on ``rx_clk0`` and by 56.6 ps
on ``serdes0_tx_clk``.

3.3 Switch planes
-----------------

Heartbeats run between a partition and its switch plane, so a switch
plane's own queueing toward an FIA is in no filtered latency. A switch
plane's delay variation toward an FIA must stay within the 35 ns that the
default ``DEADLINE_MARGIN`` allots to filter lag and plane jitter
(specification, section 3.5), or ``DEADLINE_MARGIN`` must be raised by the
excess.

4 Clocks and resets
===================

4.1 Sources
-----------

The clocks are given in the following table, by their SDC names.

==========================  ===================================  =====================================  ==========
Clock                       Source                               Enters at                              Period, ns
==========================  ===================================  =====================================  ==========
``core_clk``                chip clock unit                      top pin on the north edge, then each   1.000
                                                                 partition's ``core_clk`` pin (north)
``host_clk``                divide-by-2 flop at the top, on its  inside the top, beside the             2.000
                            bypass mux output                    ``core_clk`` pin
``link_clk``                divide-by-4 counter in each          inside each partition                  4.000
                            partition, on its bypass mux output
``serdesN_tx_clk``          ``link_clk`` of plane N, forwarded   leaves on the south edge               4.000
``rx_clk0`` to ``rx_clk3``  SerDes receive clock of plane N      ``serdesN_rx_clk``, south edge, then   3.9996
                                                                 the partition's ``serdes_rx_clk`` pin
==========================  ===================================  =====================================  ==========

``rx_clkN`` runs at 250 MHz within 100 ppm and is asynchronous to every
other clock. It enters ``core_clk`` only through the receive FIFO. In
``shift`` every bypass mux selects ``core_clk`` at 100 MHz.

4.2 Insertion at the ports
--------------------------

The limits are 350 ps for ``core_clk`` and 420 ps for the divided clocks at
the top's registers, and 600 and 700 ps at the partitions' registers, each
counted from the top's ``core_clk`` pin. The skew limits are 80 ps within a
domain and 100 ps through the hierarchy, including ``core_clk`` against a
divided clock where they meet. The figures measured so far are given in the
following table.

===================================  ===================================  =====================================
Figure                               Value                                Source
===================================  ===================================  =====================================
partition registers below its pin,   ``core_clk`` 213.5, ``link_clk``     sign-off run ``plane-signoff-19``,
mean, SS                             199.8, ``rx_clk`` 195.5 ps           extracted wires
the same at TT                       164.7, 154.1, 146.2 ps               ``plane-signoff-19``
the same at FF                       139.1, 130.1, 120.0 ps               ``plane-signoff-19``
partition view, clock tree path, SS  ``core_clk`` 13.8 to 192.0 ps,       SS timing view of ``handoff-1``, an
                                     ``serdes_rx_clk`` 135.2 to 169.4 ps  estimate
top pin to partition pins, SS        163.5 to 163.9 ps                    tree stage ``top-trunk-6``, placement
                                                                          estimates
top ``core_clk`` registers, SS       350.1 ps mean                        sign-off run ``top-signoff-4``
top ``host_clk`` registers, SS       344.5 ps mean                        ``top-signoff-4``
flat insertion and skew, routed top  latest at SS ``core_clk`` 444.3 ps   flat run ``flat-2`` on the routed top
                                     and ``host_clk`` 517.9 ps, skew      of ``top-route-7``
                                     188.9 and 150.8 ps
===================================  ===================================  =====================================

The early end of the partition view's ``core_clk`` path (13.8 ps) is the
link divider's count flops, which are clocked from the root buffer beside
the pin on purpose. On the routed top the latest top registers miss 350 ps
on ``core_clk`` and 420 ps on ``host_clk``, an open item (section 9).

4.3 Skew added by the chip
--------------------------

The port budgets of section 3 count from the FIA's own mean register
arrival of each clock. Clock skew that the chip adds between a neighbour's
registers and the FIA's is therefore taken from the neighbour's share (800
ps on the host links, 450 ps on ``time_in`` and ``sync_in``, 2.0 ns at the
SerDes). The specification sets no separate figure for it. Inside the FIA
the skew limits of section 4.2 apply, and the chip adds nothing to them,
since the FIA distributes ``core_clk`` from its one pin.

4.4 Forwarded transmit clocks
-----------------------------

Each partition drives ``serdesN_tx_clk`` from its own ``link_clk``, so each
SerDes macro receives its data with the clock that launched it. The four
link dividers run from ``core_clk`` and realign on the same ``core_clk``
edge after ``sync_in``. The four transmit clocks are therefore of one
frequency and phase in cycles, and differ only by the ``core_clk`` skew
between the partition pins and by the top's wires to the die pins.

4.5 ``sync_in`` and divider alignment
-------------------------------------

``sync_in`` is a one-cycle pulse on ``core_clk`` that realigns every
divider with the TM's. It is registered at the top and reaches the host
divider and the four partitions through pipelines of equal depth. Let edge
0 be the ``core_clk`` edge that samples the pulse high at the port. The host
divider takes its aligned phase on edge 3, and ``host_clk`` rises on edge 5
and on every second edge after it. The TM's divider must be aligned by the
same rule. A host divider that is out of phase holds its high phase one
cycle longer. A link divider that is out of phase holds its count at the
next frame boundary, within 256 cycles of the pulse, so that no frame is
cut. A divided cycle is only ever stretched, never shortened, so a pulse in
mid-traffic loses nothing. For pulses at least 512 cycles apart (interface
specification, section 7.1) the stretch is at most 3 ``core_clk`` cycles.

4.6 Reset sequence
------------------

After power-on ``rst_n`` is asserted and released, and the TM then pulses
``sync_in``. The ``core_clk`` logic leaves reset two cycles after ``rst_n``
rises. The ``host_clk`` and ``link_clk`` logic stays in reset until the
first ``sync_in`` pulse after the release has aligned the dividers, and
leaves it two divided cycles later. Until then ``host_in_ready``,
``host_out_valid`` and ``host_credit_valid`` are low. ``serdesN_tx_data`` is
zero from the moment ``rst_n`` falls until the link logic leaves reset, and
then carries whole frames of idle cells. Without the ``sync_in`` pulse the
host ports stay closed. ``SOURCE_ID`` must be written by a control cell
within 2,048 cycles of the release, before the restart requests leave.

Each clock domain has its own reset synchronizer, which asserts
asynchronously and releases on its own clock. The resets are given in the
following table.

========================  =================================================================
Reset                     Effect
========================  =================================================================
``rst_n``                 every domain, through the sequence above
``serdesN_rx_rst_n``      the receive side of plane N alone. Plane N loses lock, drops a
                          partial cell and relocks at the third marker after the release.
                          A pulse must include at least one rising edge of
                          ``serdesN_rx_clk``.
``PLANE_RESET`` bit N     a control register bit, which resets the ``core_clk`` and
                          ``link_clk`` datapath of partition N and plane queue N. The link
                          divider keeps running, so ``serdesN_tx_clk`` keeps its phase, and
                          plane N sends zero words.
========================  =================================================================

In ``shift`` the reset synchronizers pass ``rst_n`` straight through.

5 Test
======

``test_mode`` is static. High, it selects ``core_clk`` at every clock mux
(the host divider, each partition's link divider and each receive clock)
and bypasses the reset synchronizers. ``scan_en`` selects shift and drives
the test enable of every clock gate. Shift runs at 100 MHz, and every flop
shifts on ``core_clk``. A change of mode is followed by ``rst_n`` and
``sync_in`` before functional traffic. In ``func``, ``test_mode`` and
``scan_en`` are held low and ``scan_out`` is driven low.

The chains are given in the following table, as the chain reports of the
builds give them. The partition's are from the database of
``plane-route-8``, whose chains flush clean on the final netlist
(``scan-flush-7``). The top's are from its placed database (``top-place-8``,
commit 23b1f4c), where all 24 chains flush clean. The routed top of
``top-route-7`` also flushes clean in all 24 chains (``scan-flush-8``).

=============  ======  ==============================  ==============  ==================================
Level          Chains  Ports                           Flops a chain   Lockup latches
=============  ======  ==============================  ==============  ==================================
partition N    4       ``scan_in[4N+3:4N]``,           1,625 to 1,626  3 a chain: ``core_clk`` to
                       ``scan_out[4N+3:4N]``                           ``link_clk``, ``link_clk`` to
                                                                       ``rx_clk``, ``rx_clk`` to
                                                                       ``core_clk``
top            8       ``scan_in[23:16]``,             1,675 to 1,676  2 a chain: ``core_clk`` to
                       ``scan_out[23:16]``                             ``host_clk`` and back
=============  ======  ==============================  ==============  ==================================

A partition holds 6,501 scan flops and the top 13,403. A full load takes
1,676 shift cycles, 16.76 us at 100 MHz. Every chain starts and ends on a
``core_clk`` flop. Each lockup latch (``DLLx1``) is clocked from the net of
the flop before it and adds no shift cycle.

The ASAP7 scan flop checks its scan input whatever scan enable holds, so
two timing exceptions remain, each in the SDC with its reason. In ``func``
the scan inputs of ``core_clk`` flops driven by a receive tree's lockup
latch are bounded to 1.000 ns and their hold is not timed. In ``shift``
the SerDes receive data ports are not timed into the receive registers' D
pins, so the tester must hold ``serdesN_rx_data`` still during shift.

6 Power
=======

The supply is fed from the bump array of section 2.2, over the whole die.
The M8 and M9 mesh (2.0 um straps at a 7.2 um pitch) reaches the
partitions' M6 straps through M7 straps over them, and the SRAMs' M4 pins
through M5 straps of each SRAM's own. The static drop limit of 3% a rail is
shared because the levels' drops add: 2% at the top and 1% inside a
partition, 14 mV and 7 mV at 0.7 V. The figures are given in the following
table.

=================================  ===================================  =========================================
Figure                             Value                                Source
=================================  ===================================  =========================================
partition power, workload          7.00 mW                              ``plane-signoff-19``
partition static drop              2.3 mV, 0.33%, against 1%            ``plane-signoff-19``
top power, workload, with the      161.6 mW                             ``top-signoff-4``, routed top of
SRAMs and partitions                                                    ``top-route-7``
top static drop, estimate          1.54% on VDD, 1.37% on VSS,          ``top-place-9``, placed top, an estimate
                                   against 2%
top static drop, sign-off          1.74% on VDD, 1.72% on VSS,          ``top-signoff-4``, routed top of
                                   against 2%                           ``top-route-7``
=================================  ===================================  =========================================

Every top figure assumes 3 mW for each 64x256 SRAM and 4 mW for each
256x128 SRAM (56 mW for the 16), since the kit's SRAM models are typical
only and carry no power of their own. The workload is the testbench run
``workload``, which also measures the throughput. The 161.6 mW counts each
partition at the 7.00 mW of its own sign-off run. Every top figure of this
section therefore rests on assumed SRAM power and is an estimate.

7 Views delivered
=================

``make handoff`` writes the views into ``build/handoff/fia_plane/`` and
``build/handoff/fia/`` from each level's final routed database, and then
reads every view back (``scripts/handoff/readback.sh``). It never starts
the flow. A level whose final database, views or flat reports are missing
or stale fails with the list of what is missing. The views are given in the
following table.

==============  ===================================================  ==============================================
View            ``fia_plane``                                        ``fia``
==============  ===================================================  ==============================================
GDS             ``fia_plane.gds``                                    ``fia.gds`` with ``fia_plane`` as an empty
                                                                     cell placed four times, and ``fia_flat.gds``
                                                                     with the partitions merged
LEF             ``fia_plane.lef``, abstract with pins, obstructions  ``fia.lef``, abstract for the chip
                per layer and M6 supply pins
DEF             ``fia_plane.def``                                    ``fia.def``
Liberty         ``fia_plane.ss.lib``, ``.tt.lib``, ``.ff.lib``       ``fia.ss.lib``, ``.tt.lib``, ``.ff.lib``
Netlist         ``fia_plane.v``, and ``fia_plane.pg.v`` with supply  ``fia.v`` with ``fia_plane`` as a module
                pins                                                 reference, and ``fia.pg.v``
SPEF            ``fia_plane.ss.spef``, ``.tt.spef``, ``.ff.spef``    ``fia.ss.spef``, ``.tt.spef``, ``.ff.spef``
SDC             ``fia_plane.func.sdc``, ``fia_plane.shift.sdc``      ``fia.func.sdc``, ``fia.shift.sdc``, and the
                                                                     flat additions ``fia.flat_func.sdc``,
                                                                     ``fia.flat_shift.sdc``
Reports                                                              ``reports/crossings.rpt`` by clock pair, mode
                                                                     and corner, ``reports/slack.rpt`` flat
                                                                     timing, ``reports/clocks.rpt`` skew and
                                                                     insertion, ``reports/views.rpt``
==============  ===================================================  ==============================================

The corners are SS (0.63 V, 100 C), TT and FF, each with 5% OCV in the SDC.
Each Liberty view is written in an OpenROAD session of its own corner from
an SDC without a driving cell, because with several corners loaded the fast
view takes the slow corner's clock-to-output and would hide hold misses at
the top. The model leaves out the ports timed by a clock that the level
generates inside, so each view then takes those arcs from that corner's own
timing: the partition's transmit ports (section 3.2), and the top's host
ports and forwarded clocks (section 3.1). ASAP7 has one extraction rule set,
so the three SPEF files hold the same wires. The SDC files are the project's
constraints of each mode written back by OpenSTA on the final netlist at SS.
Each port delay there names outright the register pin that the project's
constraints chose as its reference, so the files are plain SDC. ``MANIFEST``
in each folder lists every file with its SHA-256 and the commit it was built
from.

The following figures rest on a model and are estimates: every timing
figure taken through the partition's Liberty view or its abstract, every
SRAM timing figure (the SRAM models are typical only and are derated by 10%
early and late at every corner), and every power and drop figure of the top.
``reports/views.rpt`` compares the top's worst slack through each
partition's input and output pins, timed through the partition's views,
with flat timing in each mode and corner. It fails where a view reads more
than 10 ps more optimistic than flat timing, and it can run only once the
top is final.

The views of the partition were built and read back clean by run
``handoff-2``, with the Liberty views written on the wire parasitics read
back from SPEF. The top's final database now exists (``top-route-7`` with
the ECOs of ``top-signoff-4``), but the top's views have not been built from
it. Its view sessions and read-back were tried on the top's tree-stage
database (run record *Hand-off views and read-back*). The trial showed
that the top's own SDC leaves the ``rst_n`` and ``serdes_rx_rst_n`` pins of
the four partitions as unconstrained endpoints where the partitions are
timing models, which the read-back will fail on until the top's constraints
bound them.

8 Transmit latency in the four placements
=========================================

The latency from the time stamp to the SerDes port must be identical in
all four placements. The following is shown:

* One partition netlist is placed four times in R0, so every path from
  ``time_in`` to ``serdes_tx_data`` inside the partition is the same
  netlist and the same routed layout in each placement.
* ``time_in`` reaches the four partitions from one pair of registers at the
  top, and ``sync_in`` through pipelines of equal depth, one copy a plane,
  so all four link dividers realign on the same ``core_clk`` edge.
* The testbench run ``tx_latency`` (commit 891365c) measured 3 ns from
  stamp to SerDes port on every plane in RTL simulation.
* At the top's tree stage the four partition clock pins are reached within
  0.4 ps of each other, 163.5 to 163.9 ps at SS on placement estimates
  (``top-trunk-6``).

The latency is therefore the same number of ``core_clk`` cycles on every
plane. The sub-cycle part is shown only in part. On the routed top the flat
clock report puts the latest ``core_clk`` registers of the four partitions
448.1 to 451.3 ps from the top's pin at SS, and their ``link_clkN``
registers 404.9 to 408.1 ps (run ``flat-2``). The delay of each plane's
port buffers and wires from the partition's south pins to the die's pins is
not yet reported by any script, so equality below a cycle is not shown.

9 Open items
============

The items still open, as the list of open items holds them, are given in
the following table. Of them, ``metal_spacing_fia_plane`` concerns the
partition, which is signed off, and ``drc_short_edges`` both levels.

================================  ==========================================================================
Item                              Figure and cause
================================  ==========================================================================
``place_gates_fia``               the top's placement gates run on request only and are not run on its
                                  databases
``clock_skew_divided``            ``host_clk`` 186.3 ps from ``core_clk`` at the top against 80 ps at SS,
                                  with ``link_clkN`` 15.6 ps from it inside each partition (``flat-2``)
``insertion_fia``                 ``core_clk`` 444.3 ps and ``host_clk`` 517.9 ps at the top's registers
                                  at SS against 350 and 420 (``flat-2``)
``route_fia``                     2,749 router violations left on the routed top of ``top-route-7``
                                  (``top-signoff-4``)
``clock_skew_fia``                ``core_clk`` skew 188.9 ps among the top's registers and 130.4 ps between
                                  the top and ``u_plane2`` at SS (``flat-2``)
``flat_timing_fia``               func setup -264.7 ps at SS, func hold -15.5 ps and shift hold -12.4 ps
                                  at FF (``flat-2``)
``crossings_fia``                 2 failing crossing rows over the modes and corners (``flat-2``)
``fia:electrical:slew/*``         289 pins over the 320 ps slew limit at SS (``top-signoff-4``)
``fia:slack:setup/*``             setup -72.0 ps at SS (``top-signoff-4``)
``fia:slack:hold/*``              functional and shift hold -12.4 ps at FF (``top-signoff-4``)
``fia:clocks:port_skew/*``        ``host_clk`` port registers 134.6 ps from their mean at SS
                                  (``top-signoff-4``)
``fia:clocks:slew/*``             18 register clock pins over 60 ps at TT (``top-signoff-4``)
``fia:routing:rules/*``           2,749 router markers in 25 rules (``top-signoff-4``)
``fia:routing:shorts``            644 shorts in the routed nets (``top-signoff-4``)
``fia:lvs:shorts``                171 shorted net groups, one of them VDD to VSS (``top-signoff-4``)
``fia:drc:rule/*``                12 rules broken, 226 markers in 234 of 1,170 windows (``top-drc-1``)
``drc_short_edges``               sign-off's deck drops M1 to M3 gaps at short edges and reads a sample of
                                  the windows; the own whole-die check stands in (record *Metal spacing at
                                  short edges*)
``metal_spacing_fia_plane``       the partition's GDS breaks the manual's M1 and M3 tip spacing rules at
                                  9,970 places, none under 18 nm (``spacing-1``)
``metal_spacing_fia``             542 M1 to M3 gaps under 18 nm in the top's GDS, each at a router
                                  violation left after four passes (``spacing-2``)
================================  ==========================================================================

The top's views, and the comparison of its timing through the partition's
views with flat timing, are not available yet.
