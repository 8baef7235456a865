.. ============================================================================
.. top_signoff.rst : the top's first routed layout, its sign-off and flat reports
.. ============================================================================

Top sign-off, first pass
========================

The top of run ``top-route-1`` (commit ed089a9, `Top routing`, section 7) is
the first routed top. This record gives what ``signoff run`` and the
project's own scripts found on it. The partition inside is the routed
partition of run ``plane-route-1`` (layout from commit 521a736), read through
its final LEF, GDS, Liberty views and, for flat timing, its netlist and SPEF
from ``plane-signoff-4``.

1 Sign-off run
--------------

Run ``top-signoff-1`` is ``signoff run signoff/fia.toml -j 12`` on the routed
top, with the sign-off configuration of commit ed089a9. Its verdict lines::

    PASS  lock, design, placement, grid, bench (18 of 18), equiv,
          coverage, gatesim (22 of 22), mutants, parasitics, corners,
          power, rtl, exceptions, constrained, sdc, goals
    OPEN  size         1 of 2 items passed
    FAIL  structure    5 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    FAIL  macros       14 of 15 items passed
    FAIL  electrical   0 of 13 items passed
    FAIL  slack        26 of 42 items passed
    FAIL  lvs          6 of 7 items passed
    FAIL  ir           0 of 2 items passed
    FAIL  drc          3 of 14 items passed
    FAIL  clocks       5 of 13 items passed
    FAIL  routing      3 of 39 items passed
    OPEN  levels       0 of 1 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL fia (not signed off): 17 passed; failed: structure,
      crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical,
      record; open: size, levels

It took 4,473 s on 12 cores, 71 minutes of it in ``drc`` over 224 of the
die's 1,118 windows. ``record`` failed because ``runs/signoff.csv`` had no
row for the top, which only a run with ``--record`` writes. ``levels`` is
open because the partition's own run is OPEN.

``structure`` failed on 54 unread bits of ``host_in_data``, bits 55:34 and
31:0 of the header, which the FIA writes itself (interface specification,
section 4). ``crossings`` failed on 24 crossings with no entry: ``rst_n``
into the two reset synchronizers of ``u_clocking``, ``rst_n`` and
``serdesN_rx_rst_n`` into the partitions, and scan data into and out of the
partitions' chains that start or end on a receive register. The
configuration now lists them (an ``[[allow]]`` entry and three
``[[crossing]]`` entries), and ``signoff run --only structure,crossings``
then passed both, 7 of 7 and 5 of 5 items (run ``top-signoff-fix-1``). The
reset and scan entries into the partitions are of scheme ``other``, which
``signoff`` takes on the reason alone; the partition's own sign-off checks
its reset synchronizers.

The other failures stand in ``signoff/pending``, one row each:

- ``macros``: the top was placed and routed against the partition's view
  after global routing (``fia_plane_grt``), whose obstructions span 1.080 to
  97.200 um across, while the routed partition's view spans 0.229 to 97.733
  um, on every layer up to M6.
- ``electrical``: 4,128 pins over the 320 ps slew limit at the slow corner
  (830 at the fast one), worst 1.42 ns at ``_089868_/A``, on a net that a
  BUFx2 drives with 117.4 fF; 16 outputs over their capacitance limit. The
  top leaves repair after global routing out (`Top routing`, section 5), and
  its routed database was not repaired.
- ``slack``: setup -964.4 ps at SS (``u_queue1.word_q[0]`` to
  ``u_queue1.tx_data[51]``, 4,726 endpoints), -437.9 ps at TT and -245.4 ps
  at FF; hold -445.5 ps at SS, -412.2 ps at TT and -389.6 ps at FF
  (``u_queue0.bypass_q[0]`` to the scan input of ``u_queue0.word_q[0]``);
  minimum pulse width -135.8 ps at SS on ``u_reseq.u_release`` registers;
  output hold -3.2 ps at FF on the 1,024 SerDes transmit bits; shift hold
  -584.9 ps at SS.
- ``lvs``: 942 shorts, among them one between VDD and VSS, from the 14,247
  violations that detailed routing left after three passes.
- ``ir``: 4.28% drop on VDD and 4.41% on VSS against 2%, worst at
  ``clkbuf_leaf_163_core_clk_regs``, at 157.6 mW, with the grid fed over its
  10 M9 pin shapes of each supply.
- ``routing`` and ``drc``: the 14,247 router violations as 2,230 shorts and
  35 rule items by layer in the routed nets, and 11 rules of the kit's deck, most around
  (319 to 333, 185 to 199) um.
- ``clocks``: port registers 164.6 ps apart on ``core_clk`` at SS against
  50, and 237 register clock pins over the 60 ps clock slew at TT, worst
  600.8 ps on a ``u_reseq.u_release`` leaf, whose cause was not traced.
- ``electrical`` also counts 2,085 ports that meet logic with no buffer
  between, since the top buffers no ports.

Every figure of ``top-signoff-1`` stands in ``signoff/pending``, one row a
check item, with its cause.

2 Flat timing, crossings and clocks
-----------------------------------

``scripts/timing/flat_sta.sh --jobs 2`` read both levels' final netlists
from ``top-signoff-1`` and ``plane-signoff-4``, with each partition's SPEF
by ``read_spef -path``, in six sessions (``func`` and ``shift`` at SS, TT and
FF), in 1,133 s (run ``flat-1``). Every session read every register as
clocked and every driver as annotated. The worst slack by mode and corner,
over all clocks::

    mode   corner  setup (ps)  hold (ps)
    func   SS        -982.3     -463.2
    func   TT        -453.5     -427.9
    func   FF        -246.3     -403.8
    shift  SS       +1428.5     -989.1
    shift  TT       +1587.4     -786.3
    shift  FF       +1680.3     -672.0

Flat setup at SS is 17.9 ps worse than ``signoff``'s, which times the
partitions through their Liberty views. Of the crossing report's 42 failing
rows (clock pair, mode and corner), the figures at SS in ``func``::

    launch    capture     setup (ps)  hold (ps)
    core_clk  host_clk       140.1      -62.0
    core_clk  link_clkN      609.3 .. 626.9   -227.0 .. -227.7
    core_clk  rx_clkN       -581.4 .. -749.6  +864.0 .. +973.2
    host_clk  core_clk       -39.5      -22.6
    rx_clk0   core_clk        -0.4      none

The ``core_clk`` to ``rx_clkN`` setup misses are the scan paths into the
partitions' chains that start on a receive register (``placed_timing_fia_rx_clk``),
and ``core_clk`` to ``link_clkN`` hold is the partition's own miss
(``fia_plane:slack:hold/*``).

Clock figures at SS (``func``), against the specification's limits::

    core_clk insertion, top registers         1110.1 ps  (350)
    core_clk insertion, partition registers   643.1 .. 767.3 ps  (600)
    host_clk insertion                         861.9 ps  (420)
    link_clkN insertion                       1053.3 .. 1177.8 ps  (700)
    core_clk skew, top                         563.1 ps  (80)
    core_clk skew, top to partition N          125.1 .. 358.7 ps  (100)
    core_clk against host_clk                  226.7 ps  (80)
    core_clk against link_clkN                 432.1 .. 433.0 ps  (80)
    rx_clkN skew in a partition                82.8 ps  (80)

The top's skew comes from its tree: the tree builder counts the 94 clock
gates among ``core_clk``'s macro sinks, balances them on a tree of their
own, and puts chains of up to six BUFx16f delay buffers ahead of both trees;
the gated registers arrive about 240 ps before the ungated ones at the slow
corner. The partitions' skew to the top follows from where each partition's
clock pin was tapped (``u_plane0`` at 298 ps against a 232 ps target, the
others at 239.5 ps, `Top routing`, section 7).

3 Other checks of the project
-----------------------------

- Scan flush of the top's final netlist with the routed partition's netlist
  in each copy (run ``scan-flush-3``): 24 chains traced, 1,623 to 1,676
  flops, 3,360 shifts, none failed (``SCAN FLUSH PASS``).
- Physical report (run ``physical-2``): channels 7.992 um between every
  pair of partitions (limit 10), SLVT 7.6% of the top's 115,156 cells and
  4.9% of the partition's 28,856 (limit 32%); partition utilization 67.5%
  against 62%, the one failure.

4 Not run
---------

- No ECO on the routed top: neither the slew repair nor hold repair at the
  slow corner was run on the routed database.
- The four-state reset check was not run again; its last run (``xcheck-1``)
  is on the RTL, which has not changed since.
