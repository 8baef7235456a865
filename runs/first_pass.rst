.. ============================================================================
.. first_pass.rst : clock trees, routing and sign-off of both levels
.. ============================================================================

First full pass: clock trees, routing and sign-off
==================================================

Both levels were taken from their placed databases through clock tree
synthesis, hold repair, global and detailed routing, fill and GDS with
``make gds-plane`` and ``make gds-top``, and signed off with the machine's
``signoff`` command. Timing in this record is at the slow corner with 5%
derates and 30 ps setup uncertainty unless a row says otherwise.

Flow decisions
--------------

Four first attempts at the partition's tree stage failed or gave results
that the reports showed to be wrong. Each fix below is in the flow.

=====================================================  ==========================================================
Seen                                                   Fix
=====================================================  ==========================================================
Hold repair with both corners in one session chased    Each stage after the tree loads one corner. Setup is
misses of up to 240 ps on link_clk paths, 8,944        repaired at the slow corner, hold at the fast corner in
endpoints in all, and stopped at its buffer limit.     sessions of their own.
The divided clock took the slow corner's latency up
to its divider at the fast corner too.
With scan enable free in the flow SDC, scan paths      The stages after placement read each mode's own SDC, and
into the receive domain were timed against rx_clk at   shift hold is repaired in a session of its own.
the functional period (WNS -880 ps, 6,084 endpoints).
All flops of the link divider on the early tap fed     Only the two count bits (``u_link_divider.phase*``) take
core_clk logic 120 ps early (hold -80 ps).             the early tap.
A hold margin of 8 ps put buffers on 3,342 scan paths  The margin is 3 ps, beside the 8 ps hold uncertainty of
that met hold by 0 to 10 ps (11% of the area).         the SDC.
=====================================================  ==========================================================

The tree builder finds no master for its dummy loads with two corners
loaded (CTS-0118), and ``detailed_route`` no longer takes layer options, so
the layers come from ``set_routing_layers``.

The tree stage's own edits to its scripts also taught one rule: OpenROAD reads
a script as it runs it, so a script must not change while a stage that runs
it is still going. An edit during the partition's detailed routing stopped
the stage after it had written its database.

Partition
---------

The partition's tree (run ``plane-route-1``, layout made by the flow at
commit 521a736) put its registers at the following mean arrivals, at the
slow corner with estimated wires. The link divider's count bits sit on the
first buffer of core_clk's tree.

=============  ====================  ===========================
Clock          Mean arrival (ps)     After routing, sign-off (ps)
=============  ====================  ===========================
core_clk       278                   240
link_clk       445                   622
rx_clk         264                   236
=============  ====================  ===========================

Hold repair added 3,544 buffers in functional mode and 1,831 in shift mode at
the fast corner. Global routing had no overflow (M2 50%, M3 46%), and setup
after its repair was +10.3 ps. Detailed routing took 11 passes and 2 h 27 min
on 8 threads of a shared machine to reach no marker::

    passes   0       1      2      3    4   5   6   7   8   9   10
    markers  10,536  2,010  1,623  225  79  40  35  31  31  ..  0

The sign-off run (``plane-signoff-1``) ended in SIGNOFF FAIL with 22 checks
passed. Its figures are in ``runs/signoff.csv``.

=================  ==================================================================
Check              Result
=================  ==================================================================
drc, lvs, routing  pass: no DRC marker, no router marker, metal traced to the pins
ir, power          pass: 7.20 mW on the workload, drop 0.26% (1.81 mV)
slack, setup       pass: +22.0 ps SS, +134.8 ps TT, +197.0 ps FF (functional)
slack, hold        fail: functional -228.0 ps SS, -152.7 ps TT, -113.7 ps FF on 256 to
                   284 ``u_tx_gearbox.hold`` to ``serdes_tx_data`` paths; shift -370.3 ps
                   SS on 507 ``scan_in`` to receive-FIFO paths
structure          fail: the 32 ``cfg_wdata`` bits are unread, listed since (the
                   partition's registers clear on any write)
crossings          fail: receive FIFO and reset crossings unlisted, listed since
gatesim            fail: an RTL assertion of the top's window fired at the first edge
                   of runs from random and all-ones starts, and ``protocol`` counted
                   one late cell more from one random start
bench, coverage,   pass: lines 99.5%, branches 99.5%, mutants 26 of 30 and 19 of 20
mutants
equiv, rtl, sdc,   pass
constrained,
clocks, corners
=================  ==================================================================

With the crossings and the unread write data listed, ``structure`` and
``crossings`` pass (``plane-signoff-2``). The hold misses come from the
clock trees: ``link_clk`` registers land 382 ps after core_clk's at the
slow corner, against 80 ps, and in shift mode the receive flops sit on the
receive tree behind its bypass mux. Hold was repaired at the fast corner
alone, while the misses are largest at the slow one. The next pass balances
the link and receive trees against core_clk and repairs hold at every
corner. Utilization is 67.5% against 62% after the 5,375 hold buffers.
Scan flush of the routed netlist passes on all four chains (1,626, 1,626,
1,626 and 1,623 flops).

Top
---

The top was built against the partition's views after global routing
(``fia_plane_grt``). Its tree put the top's registers at 469 ps and
``host_clk``'s at 766 ps (slow corner, estimated wires), against 350 and
420 ps. The partition pins were tapped at 152 to 171 ps, so partition
registers land within 23 ps of the top's. The core_clk tree carries 68
delay buffers that the tree builder added to balance gated branches, and
gated registers still arrive about 70 ps before ungated ones at the fast
corner. Hold repair added 10,846 buffers, left -181.6 ps (the host
divider's early tap into ``u_clocking.divider_sync_q``), and 249 of them
found a site only with a reach of 2,000 sites.

An early sign-off run on the held database (``top-early-1``) passed lock,
placement, exceptions and sdc, and failed ``constrained``: 513 registers
behind the host output clock gate have no clock. Timing repair at placement
had cloned the host clock mux (``clone_1_u_clocking.u_host_mux.u_mux``), and
``host_clk`` is defined on the original alone. Every ``repair_timing`` now
runs with ``-skip_gate_cloning``. Global routing was stopped after two hours
in overflow passes, and the top was not detailed-routed in this pass, so it
has no GDS, no full sign-off run and no flat timing.

Own checks and coverage
-----------------------

=================  ==========  ==================================================================
Run                Commit      Result
=================  ==========  ==================================================================
coverage-1         6f0216e     lines 99.3% and branches 99.2% at the top, 99.5% and 99.5% in the
                               partition, with the partition and loop benches
xcheck-1           6f0216e     four-state reset check fails: ``serdesN_tx_data`` unknown in 108 of
                               68,373 samples, from power-on to the first ``link_clk`` edge; seen
                               to pass with that register reset asynchronously, and to fail on a
                               copy without the egress valid's reset
scan-flush-1       521a736     routed partition: 4 chains, all streams come out as shifted in;
                               seen to fail on a chain with one SI pin moved and with one SE
                               tied low
physical-1         521a736     partition 67.5% (fail), SLVT 4.9% and 7.6%, channels 7.992 um
scan-flush-2       3c8fef5     top after hold repair (netlist of ``6_shift.odb``) with the routed
                               partition: 23 of 24 chains flush clean; chain 23 (1,671 flops)
                               gives 861 wrong bits from shift 1,673, at the end of the chain
                               where the egress registers hang on the cloned host clock mux
plane-gatesim-2    working     the window assertion no longer fires before reset, since the
                               testbench holds assertions off until ``rst_n`` rises; the new
                               transmit check flagged the first sample of a random start
plane-gatesim-3    3c8fef5     after the check skips its first sample: 0 of 22 runs pass. From
                               all ones the host port is ready and valid in the first cycles of
                               reset; ``protocol`` counts 10 late cells against 9 from one random
                               start and from all ones; ``plane_reset`` does not drain from
                               another. All are open.
=================  ==========  ==================================================================

The testbench now also fails when a ``serdesN_tx_data`` word changes
between two rises of ``serdesN_tx_clk``, which the top's multicycle on
those ports relies on. A copy of the bench that flips one bit of plane 0's
word for one nanosecond at 5,002 ns failed with ``serdes0_tx_data changed in
cycle 5002 without a serdes0_tx_clk rise``, and the unchanged bench passes
under ``signoff run --only bench``.

Not run
-------

Flat timing, the crossing report and the skew and insertion report need the
top's final netlist and parasitics, and were run only on development inputs
from the placed databases. Shift hold at the top was left out of the flow.
