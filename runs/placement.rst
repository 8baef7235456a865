.. ============================================================================
.. placement.rst : global placement of both levels
.. ============================================================================

Placement of the partition and the top
======================================

Both levels were taken through the project's floorplan, power grid, scan and
placement stages with ``make place-plane`` and ``make place-top``, and timed
at the slow corner with 5% derates and 30 ps setup uncertainty
(``make report-plane``, ``make report-top``). Clocks are ideal, since no tree
has been built.

Partition
---------

The partition met timing at its first placement (run ``plane-place-1``,
commit ba67417), with no timing repair.

==========================  ========================  ==========
Clock                       Setup WNS / TNS (ps)      Hold (ps)
==========================  ========================  ==========
``core_clk``                +137.9 / 0                +11.8
``link_clk``                +311.9 / 0                +40.4
``rx_clk``                  +233.1 / 0                +12.5
``serdes_tx_clk``           +1697.5 / 0               +85.1
==========================  ========================  ==========

Cell area is 4,032 um2 in a core of 96.12 x 70.74 um (59.3%), aimed so that
the tree and timing repair bring it near 62%. A ``repair_timing -setup`` run
on this database found nothing to repair in either mode, so the partition's
placement stage runs none. The CI gates added in commit 67787c6 then found
1,748 supply pins of repair buffers on no net, which ``global_connect`` after
``repair_design`` now joins (run ``plane-place-2``, timing unchanged).

Top
---

The first top placement (run ``top-place-1``, commit ba67417) missed
core_clk by 529.6 ps with a TNS of -306.8 ns. The worst paths all started at
the core reset synchronizer::

    u_clocking.u_core_reset_sync.stage2  ->  about 14,000 flops, one cycle

Each unit now takes its own registered copy of the reset, all of equal depth,
and the window's skip test, the plane window check and the queue bypass were
restructured (commit c06a37f, NUM_SOURCES = 16). Four placements of the
working RTL followed. The misses that remained were scattered and moved
with each placement: the ingress head select into the sequencer, the spray's
write strobe across the die to queue 3, and the window's ``known`` flags into
the plane window check::

    u_ingress.word_select_q[0]  ->  u_sequencer.seq_valid         -237.67
    u_spray.queue_write[3]      ->  u_queue3.u_ram_high.u_ram/ce_in  -177.66
    u_reseq.u_window.g_source[9].known  ->  ...context_active[1]  -153.69

The paths showed high-fan-out nets built as chains of up to 10 BUFx2 and
undersized drivers. ``repair_timing -setup`` on a copy of the last database
took core_clk to +0.31 ps with 119 resized cells and 12 net buffers, at no
change of area, so the top's placement stage now runs it with scan enable
held low, before and again after legalization (run ``top-place-6``, commit
b2d1346): core_clk +0.5 ps with no negative slack, host_clk +661.7 ps.
Standard-cell area at the top is about 12,900 um2 after placement (design
area 65,232 um2 less the SRAMs and the four partitions' outlines).

===============  ============  ==================  ===================
Run              RTL           core_clk WNS (ps)   core_clk TNS (ns)
===============  ============  ==================  ===================
top-place-1      ba67417       -529.6              -306.8
top-place-2      working       -199.7              -11.7
top-place-3      working       -225.2              -24.2
top-place-4      working       -402.2              -21.9
top-place-5      working       -237.7              -13.5
top-place-6      b2d1346       +0.5                0
===============  ============  ==================  ===================

Runs 2 to 5 were made on RTL between commits 9047312 and c06a37f while it
was being changed. Two items stand in every top run and are not RTL paths.
``rx_clk0`` to ``rx_clk3`` show setup misses of up to -195 ps on one endpoint
each: paths from ``scan_in`` into a partition whose scan chain starts on a
receive flop, timed against ``rx_clk`` in functional mode. Hold at
``core_clk`` shows -48.2 ps from ``u_plane1`` to ``scan_out[7]``, before any
tree or hold repair. The partition views used by the top were written before
the partition's clock tree, so the top's boundary figures are estimates.

Gates and checks seen to fail
-----------------------------

Each CI gate of the partition's placement and the floorplan check were run
once on a planted bad input, in a copy of the build, and failed as they
should. The planted inputs were removed afterwards.

=========================================  ==============================================================
Planted input                              What the gate or check printed
=========================================  ==============================================================
port name misspelled in a copy of the SDC  ``1 SDC object(s) ... matched nothing``, no floorplan written
inner pin pattern misspelled               ``4 SDC object(s) ... matched nothing`` at the placed gate
output delays removed                      ``mode func has unconstrained endpoints`` (123 endpoints)
one supply pin disconnected                ``FAIL  1 supply pins off VDD and VSS (output455/VDD)``
partition moved 10 nm, SRAM moved 10 um    ``pins off the tracks of their layer``, ``overlaps``
floorplan check on the unplaced database   ``FAIL placed ... not placed``, ``FAIL scan_chains``, exit 1
floorplan check without its pending row    ``FAIL  scan_lengths ... limit 1500``, exit 1
floorplan check with a row for a passing   ``FAIL  pending_row ... remove the row``, exit 1
check
=========================================  ==============================================================

Note that ``check_power_grid`` alone passed the disconnected supply pin; the
gate counts supply pins off VDD and VSS for that reason.
