.. ============================================================================
.. scan_order.rst : scan chains ordered by clock tree
.. ============================================================================

Scan chains ordered by clock tree
=================================

The first placement stage grouped the scan flops by clock root, in the
order of the roots' names, and cut the list into equal chains. A chain
could therefore start or end on a receive register and pass between trees
with no lockup latch. In the partition, chain 2 ran from ``core_clk``
through ``link_clk`` into ``rx_clk``, and chain 3 started and ended on
``u_rx_fifo.g_row`` registers. At the top, chain 23 ended on a ``host_clk``
register. The top needed a bound and a hold cut from ``scan_in`` to the
receive clocks, a false path from the receive clocks to ``scan_out`` and
two crossing entries of scheme ``other``, and both levels missed the planned
1,500 flops a chain, which was an estimate.

1 Change
--------

The placement stage (commit bf426e5) now orders every chain by clock tree.
The trees of a level, with their roots, stand in the level's settings
(``scan_trees``). Each tree's flops are shared evenly over the chains in
serpentine order, and ``core_clk`` flops fill each chain to its length,
half at its start and half at its end, from neighbouring regions. Where a
chain changes tree, a ``DLLx1`` latch of the launching flop's Vt is placed
on the launching flop's spot, before legalization, and its ``CLK`` is
connected to that flop's clock net. The Liberty gives the latch
``enable : "!CLK"`` and its data check at the rising edge, so it holds the
launching flop's bit while the clock is high. A synchronizer's first stage
still moves with its second stage.

The floorplan check (commit d88589d) replaces the 1,500-flop limit by
balance within 1% of the shortest chain, requires a ``core_clk`` flop at
each end and a negative-level latch on the launching flop's clock net at
each tree change, and runs the scan flush on the placed netlist. The flush
(commits d17f6ad and 17882f9) follows the latches, counts no cycle for
them, and fails on a latch of the wrong polarity or clock, on a scan flop
without a scan input and on one outside every chain.

The constraints (commit 23b1f4c) lose the top's scan exceptions and the
``other`` crossing entries of both levels, and keep the two exceptions of
the specification's test section. The functional one is a bound of one
``core_clk`` period with hold cut rather than a false path, because the
early sign-off run failed ``constrained`` with a false path alone:

.. code-block:: text

    FAIL  constrained  18 of 19 items passed, 120 s
            fail crossings/func: rx_clk to core_clk: no bound on the paths to
            u_rx_align.out_data[251]$_DFF_P_/SI, u_rx_cell.g_word[4].stored[24]$_DFF_P_/SI and 2 more

2 Chains
--------

The chains before and after the change are compared in the following table
(runs ``plane-place-4`` and ``top-place-8``).

==========  ======  ==========================  ==========================  ==================  ==============
Level       Chains  Flops a chain, before       Flops a chain, after        Tree changes        Lockup latches
==========  ======  ==========================  ==========================  ==================  ==============
partition   4       1,623 to 1,626              1,625 to 1,626 (0.06%)      0, 0, 2, 0 before;  0 before;
                                                                            3 each after        12 after
top         8       1,671 to 1,676              1,675 to 1,676 (0.06%)      1 in chain 23       0 before;
                                                                            before; 2 each      16 after
                                                                            after
==========  ======  ==========================  ==========================  ==================  ==============

In the partition a chain runs ``core_clk``, ``link_clk``, ``rx_clk`` and
back to ``core_clk``. The partition has 3,924 ``core_clk``, 258
``link_clk`` and 2,319 ``rx_clk`` scan flops, the top 11,947 ``core_clk``
and 1,456 ``host_clk`` scan flops. A chain's line in
``build/fia_plane/reports/scan_chains.txt`` reads:

.. code-block:: text

    chain  0  scan_in[0] to scan_out[0]   1626 flops  3 lockup latches
        first  core_clk   u_tx_gearbox.g_stage\[0\].stored\[38\]$_DFF_P_
        last   core_clk   u_rx_align.out_data\[58\]$_DFF_P_
        lockup scan_lockup_core_clk_0     DLLx1_ASAP7_75t_L, core_clk to link_clk, after u_rx_align.out_data\[232\]$_DFF_P_, clock net u_rx_align.u_word_gate.clk_gated
        lockup scan_lockup_link_clk_0     DLLx1_ASAP7_75t_L, link_clk to rx_clk, after u_tx_gearbox.serdes_tx_data\[130\]$_SDFF_PN0_, clock net serdes_tx_clk
        lockup scan_lockup_rx_clk_0       DLLx1_ASAP7_75t_L, rx_clk to core_clk, after u_rx_fifo.g_row\[2\].row\[54\]$_DFF_P_, clock net u_rx_fifo.g_row\[2\].u_row_gate.clk_gated

The floorplan check passes on both placed levels, including the flush of
all 4 partition chains and of all 24 chains at the top, where each
partition copy is simulated from the placed partition's netlist:

.. code-block:: text

    PASS  scan_chains                  4 chains on scan_in[0+], 12 tree changes, 12 lockup latches
    PASS  scan_balance                 lengths 1626 1625 1625 1625, 1625 to 1626, spread 0.06% of the shortest, limit 1%
    PASS  scan_flush                   3260 shifts, 0 of 4 chains failed, SCAN FLUSH PASS (8 chain lines)
    PASS  scan_chains                  8 chains on scan_in[16+], 16 tree changes, 16 lockup latches
    PASS  scan_balance                 lengths 1676 1676 1676 1675 1675 1675 1675 1675, 1675 to 1676, spread 0.06% of the shortest, limit 1%
    PASS  scan_flush                   3360 shifts, 0 of 24 chains failed, SCAN FLUSH PASS (48 chain lines)

3 Checks on bad inputs
----------------------

Scratch copies outside the repository were made of the placed partition's
netlist and database. Each failed as follows.

==========================================================  =====================================================================
Bad input                                                   Result
==========================================================  =====================================================================
``scan_lockup_rx_clk_0`` changed to ``DHLx1``               flush exit 1: ``lockup latch scan_lockup_rx_clk_0 after 1135 flops
                                                            is DHLx1_ASAP7_75t_L, not a negative-level latch``
SI of the flop after ``scan_lockup_rx_clk_1`` tied low      flush exit 1: ``net scan_lockup_rx_clk_1_q reaches 0 scan loads
                                                            after 1135 flops``
30 flops of chain 0 cut out of the database                 floorplan check exit 1: ``scan_coverage`` 6471 of 6501,
                                                            ``scan_balance`` 1596 to 1625, spread 1.82%, ``scan_flush``
                                                            1 scan flop without a scan input
==========================================================  =====================================================================

The shift simulation alone passed the netlist with the ``DHLx1`` latch,
because it has no delays: a latch open in the high phase still passes the
bit of the previous edge when every clock rises at once. Polarity and clock
net are therefore held by the trace, and the latches' timing by static
timing.

4 Exceptions
------------

The two exceptions were checked with OpenROAD's timer on the placed
partition, with the mode's SDC, ideal clocks and placement parasitics, and
again with each exception left out of a scratch copy of the SDC. The
results are given in the following table.

======  ==============================================  ======================================  ==========================
Mode    Path                                            With the exception                      Without it
======  ==============================================  ======================================  ==========================
func    ``scan_lockup_rx_clk_0`` to the SI of           bound 1,000 ps, 96.7 ps used at SS and  setup -163.0 ps SS,
        ``u_rx_align.out_data[251]``                    52.2 ps at FF, no hold path             -100.3 ps FF
func    ``scan_lockup_link_clk_0`` to the SI of         still timed: hold +2,015.6 ps FF        same
        ``u_rx_fifo.rx_word[56]`` (not covered)
func    D of ``u_rx_align.out_data[251]`` (not          still timed: setup +231.0 ps SS         same
        covered)
shift   ``serdes_rx_data[0]`` to the D of               no path                                 hold +12.8 ps SS,
        ``u_rx_fifo.rx_word[0]``                                                                +0.5 ps FF
shift   SI of ``u_rx_fifo.rx_word[0]`` (not covered)    still timed: hold +29.0 ps FF           same
======  ==============================================  ======================================  ==========================

The functional exception reaches 4 SI pins and the shift exception 256 D
pins in each partition. The flat SDCs repeat both for each partition copy,
and reading them on the two placed netlists in OpenSTA found 4 SI pins and
256 D pins in ``u_plane3``. The early sign-off runs on the placed levels
ended in SIGNOFF PARTIAL, the best verdict of an early run, as given in the
following table.

=========================  ==========  ===========  ========
Run                        exceptions  constrained  sdc
=========================  ==========  ===========  ========
``early_plane_scan``       3 of 3      19 of 19     21 of 21
``early_top_scan``         3 of 3      19 of 19     24 of 24
=========================  ==========  ===========  ========

5 Placed timing
---------------

The partition's placed timing at SS is unchanged in kind: ``core_clk``
setup +156.5 ps and hold +11.8 ps in func, setup +3,474.6 ps in shift. The
top misses in func by -996.2 ps (TNS -7.1 ns), all on the 16 partition
scan outputs:

.. code-block:: text

    Startpoint: u_plane3 (rising edge-triggered flip-flop clocked by rx_clk3)
    Endpoint: scan_out[15] (output port clocked by core_clk)
                                   -996.21   slack (VIOLATED)

The top is placed against the views of the routed partition of the second
pass, whose chains still end on receive registers, and the false path that
covered these outputs is gone. The miss stands in the open items until the
partition is routed with its new chains and its views are written again.

6 After the tree stage
----------------------

The partition was taken on through its tree and hold stages with the new
chains (run ``plane-route-4``, commit 5e0bb6a). The tree builder left 11 of
the 12 latches on the same leaf net as their launching flop, and put
``scan_lockup_core_clk_2`` on a neighbouring leaf, 1.62 um from its flop.
The chain trace of the database after shift hold repair passed on all 4
chains with 3 latches each. Hold repair inserted 1,464 buffers in func at
FF, none at SS, and 4 in shift at FF, so the SerDes receive data asked for
no hold buffer in shift.

7 Not run
---------

The top was not taken past placement. The partition's run was stopped in
its first detailed-routing pass, at 60% with 2,935 violations after 23
minutes, when the session's time ran out, so the routed views, the full sign-off of either level,
flat timing on routed netlists and the shift timing of the latches with
built clock trees are still to come. The structure check's allowance for the latches and the removal of
the crossing entries were read by ``signoff validate`` only. The tree
builder may put a latch on another leaf buffer than its launching flop.
The flush accepts that when both clock pins trace back through buffers to
one net, and only static timing with the built trees shows whether the
latch still holds the bit against the next tree.
