.. ============================================================================
.. top_route.rst : global routing of the top and the outline it needed
.. ============================================================================

Top routing
===========

The first pass's global routing of the top was stopped after two hours in
overflow passes (run ``top-cts-1``). This record follows the causes that
the databases, the logs and the congestion reports showed, and the changes
that each one led to. Every figure is from the flow's own stages at the slow
corner, with the partition's views after global routing (``fia_plane_grt``).

1 Hold buffers on the SerDes receive nets
-----------------------------------------

Each SerDes receive bit runs from its die pin straight up into the
partition pin 4.32 um above it. The partition's SDC counts the receive data
from the mean arrival of its receive tree, so the partition's view asks the
top for 43 to 51 ps of hold at the fast corner (``hold_rising`` of
``serdes_rx_data`` against ``serdes_rx_clk``). The top's hold repair put
3,072 buffers on the 1,024 bits. No row lies under the partitions, so the
first buffer of 718 bits stood within 20 um of the south edge, in the
channels between partitions, and their wires filled the strip below the
partitions.

The receive registers' hold belongs in the partition, whose SDC should
count that input from its clock pin, since the top runs ``rx_clk`` straight
from its port. Until the partition is built again, the top's hold repair
leaves these nets alone (``hold_untouched_ports``), and the miss stands in
``signoff/pending``. Hold buffers fell from 10,846 to 8,798, and the
legalized wire length grew 12% in hold repair against 20% before.

2 The clock rule
----------------

The log of the first pass shows global routing dropping the tree's
double-spaced rule from one clock net after another (GRT-0273), each time
with a new set of overflow passes of about 2.5 minutes. The 216 nets with
the rule now lose it before global routing (``clock_rule_off``).

3 The band above the SRAMs
--------------------------

A global route of the held database of section 1, without the clock rule
and with overflow allowed (run ``top-grt-1``), ended after five passes in 16
minutes with the following congestion::

    Layer   Usage    Overflow
    M2      43.57%   31,500
    M4      53.58%   61,609
    M6      55.34%   28,935
    Total   44.63%   153,940

The overflow lay over the resequencing banks and the band above them (x 180
to 340 um, y 60 to 180 um), on the banks' read data, the release unit's
quarter inputs and the arbiters' write data. The top's cells after hold
repair filled about 69% of the 25,400 um2 that the partitions, macros and
halos left. The die was raised from 213.3 to 256.5 um, which adds a 43.2 um
strip across the band, and the placement density went from 0.60 to 0.50.
Placed cells then took 50% of 43,400 um2, hold repair added 7,072 buffers,
and one pass of global routing left (run ``top-grt-2``)::

    Layer   Usage    Overflow
    M2      33.27%   20,256
    M4      33.42%   49,542
    M6      41.48%   11,417
    Total   28.21%   85,748

4 The bank channels
-------------------

The remaining overflow lay within the bank SRAMs' outline (x 180 to 280 um,
y 80 to 180 um), on the horizontal layers, which the SRAMs block up to M4 on
both sides of each channel. The placer had filled the 12 um channels and the
6 um gaps between pairs with the resequencer's logic. The banks now stand
halfway up the band, so that the write side's logic has room below them and
the release side's above, and soft placement blockages keep logic out of
the channels and gaps while repair buffers may still stand there. A first
trial with hard blockages failed legalization (DPL-0036, 729 wire buffers
that timing repair had put between the SRAMs).

One pass of global routing on the new placement left an overflow of 28,342
(M4 17,243, M6 6,793, M2 4,219), still on the banks' read data and in the
queue channels. The flow's global routing stage (run ``top-grt-3``) then
took 15 overflow passes in 44 minutes and ended with::

    Layer   Usage    Overflow
    M2      39.57%   0
    M4      40.09%   17
    M6      35.61%   802
    Total   34.11%   837

with 2,201,622 um of wire on 117,144 nets.

Hold repair of that placement added 8,159 buffers and left -221.5 ps at the
fast corner (a scan path into ``rx_data_q[190]``). The tree put the top's
registers at 548.6 ps and ``host_clk``'s at 832.1 ps, against 479.1 and
631.1 ps in the 213.3 um outline, since the tree now spans the taller band.

5 Repair after global routing
-----------------------------

The stage's setup repair on global-routing parasitics had not finished the
first iteration of ``repair_design`` after 20 minutes. Each repeater it adds
reroutes its nets at once, and with overflow left the router reruns its
overflow check each time. The run was stopped, and the top now leaves
repair to the routed database (``skip_route_repair``).

6 The cloned host clock mux
---------------------------

The early sign-off of the first pass found 513 registers without a clock
behind ``u_egress.u_out_gate``, and the cause was put down to timing repair
at placement. The databases of this pass show otherwise. ``5_place.odb``
has no clone, and ``6_cts.odb`` has ``clone_1_u_clocking.u_host_mux.u_mux``
driving only that clock gate. The tree builder splits a clock's macro and
register sinks (``Clock net "host_clk" for macros has 2 sinks``), and where
a gate drives the clock, it clones the gate for one side. ``host_clk`` is
defined on the original mux alone. The tree stage now moves the sinks of
such a clone back to the original's net and removes the clone (``clock
driver clone clone_1_u_clocking.u_host_mux.u_mux merged into
u_clocking.u_host_mux.u_mux``). The stages from the tree on were run again
with it (run ``top-grt-4``).

That run showed that the clone hid a second fault. With ``host_clk`` now
reaching them, the 513 registers behind ``u_egress.u_out_gate`` arrive at
2.9 to 3.1 ns at the slow corner, against 632 to 832 ps for the other
``host_clk`` registers, because they hang directly on the gate's output::

    157.21   478.66 ^ u_clocking.u_host_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
   2381.52  2860.18 ^ u_egress.u_out_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     42.30  2902.48 ^ u_egress.host_out_data[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The tree builder lists the nets behind both ingress gates of ``host_clk``
(``Clock net "u_ingress.g_entry\[0\].entry_clk" has 460 sinks``) but not
``u_egress.out_clk``, so it built no tree there, in this run or the first.
Why it leaves that net out was not found. ``top-grt-4`` was stopped in hold
repair, since its hold figures would rest on that latency, and the top has
no global-routing database of this pass.

A second ``clock_tree_synthesis -clk_nets u_egress.out_clk`` with
``-dont_use_dummy_load``, in a session of its own on the tree stage's
database, built that net's tree and brought the 513 registers to 789 ps and
the mean of ``host_clk``'s registers to 746 ps. Without
``-dont_use_dummy_load`` it crashed while placing a dummy load. The same
call inside the tree stage, right after the first, stopped with CTS-0065
(normalized values out of the table's range), also when the SDC was read
again and the parasitics estimated ahead of it, so the tree stage still
lacks it. The next pass splits the tree stage into two sessions, the second
building the gated nets that the first left bare before the taps and the
setup repair.

7 The tree in two sessions, and the routed top
----------------------------------------------

Run ``top-route-1`` (commit ed089a9) builds the tree in two sessions. The
tree stage (``6_tree``) makes the trees in the tree builder's one call and
merges the driver clone back. The next stage (``6_cts``) starts from its
database and gives every clock gate output that still drives more than one
cluster of registers a tree of its own. It found one such net::

    bare gated clock net u_egress.out_clk: 513 sinks

and built it without CTS-0065. The mean arrival of ``host_clk`` at its
registers fell from 832.1 ps (``top-grt-3``) to 747.6 ps, and that of
``core_clk`` stayed at 548.6 ps (slow corner, estimated wires, tap report of
the stage).

Hold repair at the fast corner added 10,684 buffers on 7,725 endpoints and
left -221.5 ps on scan paths into ``rx_data_q[190]``. Global routing took
41.5 minutes and kept an overflow of 1,218 after 15 passes, 1,157 of it on
M6, with 2,208,780 um of wire. On its estimates setup read -906.3 ps (TNS
-873.3 ns), with ``u_queue1.word_q[0]`` launched at 729 ps on the register
tree and ``u_queue1.tx_data[51]`` captured at 487 ps behind a clock gate:
the tree builder counts the 94 clock gates among ``core_clk``'s macro sinks
and balances them on a tree of their own, 240 ps ahead of the registers
there.

Detailed routing ran three passes (0 to 2) on 14 threads, with 64,066,
16,885 and 14,247 violations after 35, 44 and 22 minutes, and a peak of
33.3 GB. Of the 14,247, 9,394 lie on M2 and M3, in the band's logic, and 128
on M6, V6 and M7. The routed top has 1,923,012 um of wire. After
extraction, the flow's final report at the slow corner reads a worst setup
slack of -578.8 ps, on the partitions' scan outputs that leave on
``rx_clk`` (``placed_timing_fia_rx_clk``), and -167.3 ps of hold at that
corner on ``u_reseq.u_release`` to ``u_pair_state`` paths. The picture is
``fia_route.png``.
