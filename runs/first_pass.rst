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
