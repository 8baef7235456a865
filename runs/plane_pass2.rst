.. ============================================================================
.. plane_pass2.rst : the partition's second pass, divided trees and hold
.. ============================================================================

Partition, second pass
======================

The partition's first sign-off run (``plane-signoff-4``) missed hold by
228 ps in functional mode and 370 ps in shift mode at the slow corner, and
the routed partition filled 67.5% of its core after 5,375 hold buffers.
This record gives the causes that the tree databases showed, the flow's
changes, and the runs that followed. Figures are at the slow corner with
5% derates. Tree figures are mean register arrivals from the ``core_clk``
port with placement estimates unless a line says otherwise.

1 The divided and bypassed trees
--------------------------------

The tree stage of the first pass was built again and traced register by
register (run ``plane-tree-2``). Three faults put ``link_clk`` registers
late:

- The tree builder takes the clock muxes' test inputs (``B1`` of
  ``u_link_divider.u_clock_mux`` and ``u_rx_clock_mux``) as sinks of
  ``core_clk`` and balances them with 13 delay buffers each, so in shift
  mode the link and receive registers ran 400 ps after ``core_clk``'s.
- The divider's count flop, an SDFHx1 with only QN, drove the mux through
  an INVx1 26 um away: 99 ps clock to output, 62 ps in the inverter and
  87 ps in the mux.
- The forwarded clock's port buffer formed a second sink group on
  ``link_clk``, which put the registers' tree one BUFx12 (43 ps) lower.

The tree stage now takes the count flops' clock pins and both mux test
inputs off the tree before the tree builder runs, and the next stage
joins them to the net behind the tree's first buffer. The count flop
becomes an SDFHx4 and its inverter an INVx4, their other loads move
behind a BUFx4 each, and the flop, inverter and mux move to the middle of
the ``link_clk`` registers. The port buffer leaves the net while the tree
is built and then joins the tree buffer nearest to it. Joining the count
flops and the test inputs to the ``core_clk`` port itself was tried first,
in a session of its own: the port's net then reached across the partition
to both muxes, and every ``core_clk`` register landed 45 ps later.

The steps, on the same placement::

    tree stage                                core_clk  link_clk  link - core
    first pass (first outline), count bits
    on the first tap                              278       445         167
    test inputs off the tree, SDFHx4, INVx4       287       392         105
    and the port buffer off the tree              287       366          79
    and path moved beside the registers           288       353          65
    same, on global routes                        298       335          37

In shift mode the link registers now land at 270 ps and the receive
registers at 336 ps, against 290 ps for ``core_clk``'s.

Hold repair then put eight BUFx2 between the count flop and the inverter,
since the count also feeds ``core_clk`` logic from its early clock, and the
``link_clk`` registers fell 240 ps behind again. The nets of that path are
now marked untouchable, and the count's other loads hang behind the BUFx4.

2 Hold repair
-------------

Hold is repaired in four sessions on placement estimates (functional and
shift mode, fast then slow corner), with the kit's HB delay cells freed,
and in four more sessions on the global routes with a 5 ps margin. A
session loads one corner, since with two the divided clocks take the slow
corner's latency at the fast one too. The buffers of each session::

    session                        first pass   second pass
    functional, FF, placement         3,544        1,597
    functional, SS, placement          not run         0
    shift, FF, placement              1,831          232
    shift, SS, placement               not run         0
    functional, FF, global routes      not run     1,053
    functional, SS, global routes      not run         1
    shift, FF, global routes           not run         7
    shift, SS, global routes           not run         0
    total                             5,375        2,890

The global-route sessions were added after run ``plane-signoff-5``, whose
hold missed by 1 to 45 ps on a few paths from ``scan_in`` and on
register paths within 2 ps, once routing had moved the clock arrivals.
A repair on the routed database itself was tried first: its incremental
detailed routing started over with 289,918 markers in its first pass, and
was stopped.

3 Outline and routing
---------------------

The core grew to 100.008 x 73.71 um, the size at which the first pass's
routed cells would fill 62% (specification, section 8.1). Global routing
had no overflow. Detailed routing of run ``plane-route-2`` took seven
passes (8,096, 875, 549, 16, 6, 6 and 0 markers) in 26 minutes on 12
threads, against eleven passes and 2 h 27 min in the first pass. The layout
of ``plane-signoff-5``, routed before the hold repair on global routes,
took five passes (8,070 to 0) in about 32 minutes on 10 threads.

Run ``plane-signoff-5`` stopped early for a second fault: the flow named
each new load buffer like its net, and the netlist then held a cell and a
net of one name, which Yosys refused in ``equiv`` and ``gatesim`` and which
left two nets without parasitics. The buffers and nets now have names of
their own.

4 Sign-off
----------

Run ``plane-signoff-7`` is ``signoff run signoff/fia_plane.toml -j 12
--record`` on the layout of ``plane-route-2``. It ended in SIGNOFF PASS with
26 checks passed, in 554 s::

    SIGNOFF PASS fia_plane: 26 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, goals, faults, record

The run before it (``plane-signoff-6``, the same layout) failed only
``slack``, on the pending row of the first pass's hold miss, which nothing
missed any more. The row was removed. The figures, from the run's report::

    figure                       first pass     second pass
    setup, worst, SS (ps)           +22.0          +34.2
    hold, worst (ps)               -370.3           +0.9 (FF), +14.0 (SS)
    cell area (um2)                 4,562          4,475
    utilization                     67.5%          61.1%
    core_clk registers, SS (ps)       240            246
    link_clk registers, SS (ps)       622            275
    rx_clk registers, SS (ps)         236            241
    power on the workload (mW)       7.20           6.62
    IR drop                          0.26%          0.26%
    wire length (um)              151,776        127,166

``signoff`` found 4 of 30 mutants and 1 of 20 control mutants surviving, as
in the first pass: ``plane_reset`` stuck at 0 in the logic of
``current_buffer`` (twice), bit 21 of the lock-loss counter stuck at 0, the
read pointer synchronizer's first stage never reset, and bit 0 of the
alignment position's increment inverted.

The partition's loopback run now also fills the receive FIFO with frame
markers and pulses ``serdes_rx_rst_n`` around a single receive clock edge
late in a ``core_clk`` cycle. The partition must lock again at the third
marker after the release (interface specification, section 7), and does so
36 ns after it. With the synchronizer's first stage never reset, the read
side releases a cycle early, reads the old markers and locks 276 ns after
the third marker, which the run fails. The check passed on the unchanged
RTL and failed on the mutant at ten receive clock phases. The interface
specification now states that such a pulse must include a receive clock
edge. Run ``plane-signoff-8`` (the same layout, with this check) ended
in SIGNOFF PASS with mutants at 90.0% of 30 and 95.0% of 20 (86.7% of 30
by the design's own bench alone), and bench runs of 18.0 s in all.

The four survivors left stand as weaknesses:

- ``plane_reset`` in the logic of ``current_buffer`` (two mutants): the
  buffer index is read only by a word without ``tx_start``, and word 0 of
  every cell loads it first, so its reset value reaches an output only
  through a cell without word 0, which the transfer rules exclude.
- Bit 0 of the alignment position's increment while hunting: the position
  is used only outside the hunt state, and a marker sets it to 1, so the
  mutant appears to change no output. It was not proved.
- Bit 21 of the lock-loss counter: it takes 2^21 lock losses of about a
  microsecond each, and the counter cannot be preset.

``scripts/physical/physical.sh`` on the routed partition (run
``physical-3``) gives 61.1% utilization (4,506.6 of 7,371.6 um2, tap cells
included) and 4.8% SLVT cells. Flat timing, the crossing report and the
flat clock report were not run, since the top has not been built around
this partition.

5 The top's tree stage
----------------------

The top's flow was run through its tree stage around the new partition
outline (run ``top-tree-2``, with the partition's views after global
routing, and again with the routed partition's views in a separate build
folder, ``top-tree-3``), to check the tree stage's new steps at the top.
Both ran, with the host divider's flop and inverter sized and moved. Mean
register arrivals at the slow corner on placement estimates::

    run          core_clk (range)             host_clk   host - core
    top-tree-2   507.5 ps (162.7 to 759.5)    660.8 ps     153 ps
    top-tree-3   498.3 ps                     660.8 ps     162 ps

The top's trees were not changed in this pass, and its hold, routing and
sign-off were not run. The databases show one more fault for the next
pass: the tree builder moves a clock mux to the middle of the registers it
drives, after the tree stage has put the divider's flop and inverter beside
it. At the top the host mux then stood 73 um from its inverter, and in the
partition the link mux 14 um from it.

6 Plane reset
-------------

Two faults came to light while the survivors were studied.

A cell whose word 0 was on ``tx_data`` in the first cycle after
``plane_rst`` fell was lost, since the cell buffers' reset was registered
from ``plane_rst_q``, two registers behind the port, while ``tx_valid_q`` is
one. Words 1 to 7 landed at indices 0 to 6, the next cell overwrote them,
and one ``tx_pull`` came back for two cells. The requirements ask that an
access in the first cycle after each reset ends be tested, and the top's
bench had not sent one then. This is the first RTL change after the
freeze: the buffers' reset now follows the ``plane_rst`` port itself
(``fia_plane``), and the interface specification (section 3.1) states that
the queue may send in that cycle. The partition's loopback run now holds
``plane_rst`` high for 40 cycles in the middle of a stream of 30 cells,
puts word 0 of a cell on ``tx_data`` in the first cycle after it falls with
a second cell behind it, and checks both cells as they leave on the link,
in order and intact, with one ``tx_pull`` each. On the old RTL the run fails
(``BENCH FAIL t=12261 ns: cell ... left on the link, expected ...``), and on
the new one it passes. The receiver relocks after a plane reset, so these
two cells never come back on the loop. The bench therefore decodes every
cell that leaves on the link and compares it with what was sent.

From some random start states (``+verilator+rand+reset+2``, seeds 3 and 6)
the partition's bench fails at 1 ns, because its line checker reads
``serdes_tx_data`` before reset has acted. Sign-off's gate simulation
passed from its own starts. This was not changed.

The partition was built again from synthesis with the new RTL (run
``plane-route-3``) and signed off (run ``plane-signoff-9``): SIGNOFF PASS,
26 checks. The figures against run ``plane-signoff-7``::

    figure                       plane-signoff-7   plane-signoff-9
    logic cells                       20,688            20,552
    hold buffers                       2,890             2,740
    setup, worst, SS (ps)              +34.2             +37.5
    hold, worst (ps)                    +0.9              +0.6
    cell area (um2)                    4,475             4,442
    utilization                        61.1%             60.7%
    link_clk - core_clk, SS (ps)          29                25
    power on the workload (mW)          6.62              6.63
    IR drop                            0.26%             0.35%
    detailed routing passes                7                 5

Detailed routing took five passes (7,854, 892, 612, 25 and 0 markers) in
25 minutes. The scan flush of the new netlist passed on all four chains
(``scan-flush-4``). Flat timing and the four-state reset check were not run
again.
