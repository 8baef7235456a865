.. ============================================================================
.. function_fixes.rst : RTL changes for lost acknowledges, queue fill and counts
.. ============================================================================

Function fixes after the freeze
===============================

Four defects of the top's RTL and one of the flat clock report were found
after the RTL freeze, two of which lose or corrupt data after legal input.
The freeze allows an RTL change for a defect of function, so each is mended
at its cause in the RTL, with a test in the top's testbench that fails on
the RTL before the change and passes after it. The partition's RTL is
unchanged. The top's layout on the changed RTL was started from synthesis
and did not reach detailed routing (section 7).

1 Lost restart acknowledge
--------------------------

A peer that acted on a restart request held its data toward the requester
for 513 to 1,024 cycles after the spray had taken the cell carrying its
acknowledge, and then sent from sequence number 0. The hold assumed that
the acknowledge would arrive. It can be lost in four places: at the
requester's unpack, which drops a pair-state cell that starts while another
is being unpacked, in the peer's spray, which discards a finished pair-state
cell while no plane is usable, in a plane queue flushed or cut by
``PLANE_RESET``, and on a link by a CRC error. The requester then dropped
the peer's data cells as from a source that had not acknowledged, and on the
acknowledge that answered its next request it cleared the window to head 0
while the peer's next number was already further on, so the cells between
were skipped one deadline each. The message model stood for the hold by the
condition that the acknowledge had arrived, so it could not find this.

The exchange now ends the hold on a confirm. The requester answers every
acknowledge of its current number with a confirm message (bit 25 of a
pair-state message, which was reserved), and the acting peer holds until
the confirm has come and the hold time has passed, repeating its
acknowledge at each rotation tick until then. No data cell therefore
leaves before the requester has taken the acknowledge, and a lost confirm
is made good by the next repeated acknowledge. The hold time counts from
the cell that carries the first acknowledge, whether the spray writes it to
a plane queue or discards it, which settles where the hold starts. A
pair-state cell finished with no usable plane is still discarded, since its
restart messages are repeated and its counts are absolute. The message
model now loses acknowledges and confirms and checks that no data cell sent
after the hold is dropped (rule R7, record *Protocol models, first runs*).

2 Plane queue overwrite at FILL_LIMIT 64
----------------------------------------

The gap that a pair-state cell leaves when it is sent ahead of waiting
cells was taken out of the queue's fill level when the head reached it,
which happens when the cell ahead of the gap starts. That cell is read for
eight more cycles, and the write pointer, which moves row by row, cannot
use the freed gap row. At ``FILL_LIMIT`` 64 the spray then saw 63 rows and
wrote a new cell into the row still being read, so the cell left with words
of the new one under a good CRC. The gap now stays in the fill level until
the cell ahead of it has been read out (``fia_plane_queue``). Reading the
queue found no other way for the fill level to fall below the rows in use.
A data row leaves it when its last word is read, and a pair-state cell's
row is counted both as a cell and as the gap while it is sent.

3 Header count booked a cycle late
----------------------------------

The pair-state unit booked the count sent to a peer in a data header from
the release counts when the sequencer's sent strobe arrived, one cycle
after the header had read them. A count that moved on the header's cycle
was booked as sent at its new value while the header carried the old one,
so the peer could be owed 4 credits with no count message until its
rotation turn. The sequencer now passes the value the header carried
(``sent_credit``), and that value is booked.

4 Hold longer than 1,024 cycles
-------------------------------

The hold ended only on a visit of the peer with no message or count of any
kind from that peer in the two stages before, and no restart message of any
peer in the decide stage, so a peer sending data at a low rate could defer
the end by 32 cycles on each visit without a bound. Only two events can
conflict with the end: a new request from the same peer read as the visit's
table entry was written, and an event from the decide stage to the
sequencer in the same cycle. The hold now ends on any other visit. It is
also counted in half phases of 256 cycles, so its time ends 513 to 768
cycles after its cell and the visit that ends it comes within 1,024.

5 Flat skew report
------------------

``scripts/timing/clocks.tcl`` left every register of
``u_planeN/u_link_divider`` out of the skew figures, although only the
divider's phase flops are on the partition's early tap. The pattern now
names the phase flops alone, so the divider's ``reference``, ``advance``
and ``sync_seen`` flops count in the ``core_clk`` and ``link_clk`` rows.

6 Tests
-------

The testbench's far ends now follow the exchange with its confirm, and the
bench checks that the FIA confirms every acknowledge of its current number
within 184 ns, never sends a confirm that answers nothing, sends no data
cell toward a far end before that far end has its acknowledge, and ends a
hold neither before the confirm nor after the later of the acknowledge
plus 1,024 ns and the confirm plus 48 ns. Four runs were added, each
continuing one of the twelve that the sign-off command allows. The
following table gives their results on the changed RTL and the first
failure of each on the RTL before the change. On that RTL every run of the
committed bench fails within 3.5 us, since no confirm comes
(``acknowledge 0x00003 from FIA 16 ... was not confirmed within 184 ns``).
The failures below were taken with a copy of the bench, outside the
repository, whose far ends follow the old exchange and whose confirm check
is off. With that copy the twelve earlier runs pass on the old RTL.

===================  =========  ===================================================================
Run                  New RTL    First failure on the RTL before the change
===================  =========  ===================================================================
``restart_loss`` a   pass       only 0 cells of FIA 9 released after its hold
``restart_loss`` b   pass       data cell seq 2 toward FIA 9 arrived before that FIA had an
                                acknowledge
``restart_loss`` c   pass       data cell seq 0 toward FIA 10 arrived before that FIA had an
                                acknowledge (run alone)
``queue_fill``       pass       data cell seq 1 toward FIA 18 on a link matches no TM cell, 5 of 7
                                payload words shared with a waiting TM cell
``count_booking``    pass       release count for FIA 3 is 240, that far end last received 236,
                                and no count reached it within 424 ns
``hold_bound``       pass       no data cell toward FIA 2 within 1,088 ns of its acknowledge
===================  =========  ===================================================================

On the changed RTL (commit 5909fb5, run ``function-20``) ``signoff run
signoff/fia.toml --only lock,design,bench,coverage,mutants -j 4`` passed
every group: 19 of 19 bench items, line and branch coverage 98.9% and
98.5%, and mutants 93.3% over all modules and 80.0% in control logic, the
same figures as before the change. The bench took 379 s and the mutants
959 s of that run. ``scripts/xcheck/run.sh`` passed with none of 68,373
output samples unknown. The loop bench's ``loop`` and ``test_mode``
passed. In ``restart_loss`` (a) the acknowledge of FIA 9 arrived 6 ns
behind another pair-state cell and was dropped, its repeat was confirmed,
and 46 of its cells were then released in order. In ``hold_bound`` the
first cell toward each far end left 784 to 840 ns after its acknowledge.

The tests have these weaknesses. The confirm check excuses an acknowledge
that arrives within 24 ns of another pair-state cell, on the bench's own
estimate of arrival, so a single missing confirm beside another cell would
pass. Case (c) needs its random ``PLANE_RESET`` storm to flush an
acknowledge, which it does with the fixed seed. ``count_booking`` and
``hold_bound`` sweep their timing to meet the race, and they were seen to
meet it on the old RTL, but a pass on the new RTL does not show that the
race occurred. ``queue_fill`` counts cells inside the FIA rather than queue
rows. The far ends measure their own hold from the acknowledge they send,
not from their spray.

7 Layout
--------

The machine was new and ``build/`` began empty. The partition was built
again (run ``plane-route-12``, 8 threads, about two hours to its views) and
signed off (run ``plane-signoff-18``, excerpt ``runs/plane_signoff_18.txt``):
SIGNOFF PASS with 27 checks passed, every figure equal to
``plane-signoff-17``'s except the workload power, 6.9988 against 6.9999 mW,
since the bench's far ends changed.

The top was built on the changed RTL by the flow from synthesis (run
``top-grt-19``, 12 threads), with its wire capacitance estimated at 1.21
times the platform's (commit 2b1b634); its placement is pictured in
``runs/fia_place_19.png``. The following table gives what it reached. The tree stage's figures are on placement estimates.

==============================  ===============================================
Stage                           Result
==============================  ===============================================
synthesis                       80,085 cells
tree stage, after hold passes   setup -26.75 ps at SS in func (TNS -2.20 ns),
                                hold +2.97 ps at FF in func, shift met
leaf buffers                    167 moved, 1,313 leaves, farthest 18.8 um
first global routing            overflow 256, of it 149 on M6 and 104 on
                                M7, 1,783,778 um
first repair round              setup -262.3 ps on 1,987 endpoints before it,
                                -79.5 ps on 51 (TNS -0.65 ns) after it on the
                                same routes, worst on ``u_queue3.u_ram_low``
                                write data
==============================  ===============================================

The first ``repair_timing`` on global routes ran single-threaded for about
100 minutes. The run was stopped while the level was routed again for the
second round, so no routed layout of the changed RTL exists, and neither
the top's sign-off, the flat timing, skew and crossing reports, nor the
scan flush ran on it. Nearly all of the overflow is on M6 and M7, the trunk's layers,
which the router's congestion file does not list. Its three listed gcells
lie in the band at x 240 to 262 um and y 200 to 230 um, beside the bank
pins, as in ``top-grt-17``. The earlier builds had 209 and 223 on M6 and
M7 after their first routing or second round (record *Top on corrected wire
estimates*, sections 5 and 6), and the cause has not been traced.

8 Layout, second run
--------------------

The build of ``top-grt-19`` was kept and the top was taken on from its tree
stage (run ``top-grt-20``, 12 threads, excerpt ``runs/top_grt_20.txt``, which also
holds ``ndr-probe-1``'s figures). The tree stages' settings were
unchanged; the change to ``flow/fia/closure.tcl`` (commit be2847c) touches
only the global-routing stage, so their stamps were rewritten with make's
stamp targets instead of running them again. The global-routing stage now routes once
and repairs once on the incremental router (section 7: a full routing
after repair undid it), and the hold ECO of the routed database starts
from a Vt ECO for setup (``flow/scripts/eco_speed.tcl``, commit 8ce27d7).

==============================  ===============================================
Stage                           Result
==============================  ===============================================
first global routing            as in ``top-grt-19``: overflow 256 (M6 149,
                                M7 104), setup -299.3 ps before repair
incremental round               stopped with ``GRT-0228`` at the first move
                                of ``repair_timing``, after ``repair_design``
                                (451 buffers, setup -262.3 ps); the level was
                                routed again in full with no setup repair
end of the stage                setup -210.8 ps (TNS -54.47 ns) at SS in func,
                                hold -200.5 ps at SS on ``host_clk``
hold passes on global routes    func FF 2,560 buffers (-218.1 to +5.0 ps),
                                shift FF 12, func SS stopped with
                                ``GRT-0228`` after 86 cells and routed in
                                full, setup -180.7 ps (TNS -44.5 ns), shift
                                SS 1
==============================  ===============================================

The hold miss at the end of the stage is a traced cause. ``host_clk``'s
root net ``clknet_0_host_clk`` drives six feed-group buffers along the north
edge, from x 89.9 to 422.8 um at y 231 to 254 um, and a delay buffer. The
tree stage estimates it, as every clock net, at the trunk's double-width M7
(``clock_rc``): 72.1 fF and 28 ps of wire to ``clkbuf_feed_group_5``. On the
global routes it carries 118.0 fF, the wire to that buffer takes 280.4 ps
with a slew of 840.6 ps, and ``host_clk`` reaches
``u_egress.host_out_data[378]`` at 622.8 ps against 329.0 ps on the
estimate, while ``core_clk`` reaches the flop that launches into it at
351.0 ps. The global-routing stage takes the non-default rule off every
clock net but the trunk's (``clock_rule_off``), so this net is routed at
single width on the north edge, where M6, its horizontal layer, holds most
of the overflow. The hold passes then pad the core_clk to host_clk paths
(the 2,560 buffers of the first pass). A probe outside the flow
(``ndr-probe-1``, three threads) put the trunk's rule on that net and on
the 179.1 um delay net beside it, the only clock nets without registers
that span 150 um or more, in the tree stage's database and routed it
globally with the flow's script: the overflow fell from 256 to 200 (M6
120, M7 78), the wire to ``clkbuf_feed_group_5`` took 83.9 ps with 255.9
ps of slew, ``host_clk`` reached ``u_egress.host_out_data[378]`` at
405.0 ps, 76 ps after the estimate, the worst hold at SS was -52.8 ps and
setup -269.3 ps before repair (-299.3 ps without the rule). The tree
stage now gives such nets the trunk's rule (``cts_feeds.tcl``,
``clock_rule_reach``); the layout of this run was built before that
change, and no layout with it has been routed.

Two probes outside the flow, each from the first global routes on two
threads, located ``GRT-0228``. Ending the incremental router after
``repair_design`` and starting it again before ``repair_timing``
(``grt-probe-1``) ran without the error; with ``-max_passes 3`` it left
setup at -236.8 ps on 765 endpoints, the incremental routes of the changed
nets swinging the worst slack to -796.8 ps on the way. Without
``repair_design`` (``grt-probe-2``) the incremental round also ran, and
ended at -1,066.0 ps. Neither is in the flow.

The database of the hold passes was routed in detail by the flow's four
bounded passes (run ``top-route-7``, 12 threads, 2 h 18 min, peak 32.7 GB):
55,379, 17,550, 15,109 and 2,785 violations after them. Of the 2,785, 1,262
are end-of-line keep-outs (765 on M2), 709 shorts (394 on M2, 210 on M3),
341 metal spacings, 294 end-of-line spacings, 130 cut spacings on V3 to V5
and 9 rectangle-only markers on M6. The stages after it ran from a shell
script outside make, with the commands that ``flow/flow.mk`` gives them at commit 8ce27d7, since the
tree stage's change of commit 7d7b376 would have made ``make`` build the
level again from its tree stage. The ECO sessions read the worst setup
slack at SS in func as +128.0 ps, on timing without wire parasitics (see
below), so the Vt ECO
for setup swapped no cell; the hold ECO put 381 flops on a slower Vt at FF
in func, 20 in shift and none at TT, and the setup check dropped none of
the 401. The final and GDS stages followed. The layout is pictured in
``runs/fia_route_7.png``.

Sign-off ran without ``drc`` and the function groups (run
``top-signoff-3``, excerpt ``runs/top_signoff_3.txt``), which passed on
this RTL before (``function-20``); ``gatesim`` was not run on the final
netlist. It passes size, placement, structure, grid, crossings, equiv,
macros, parasitics, corners, power, rtl, ir, exceptions, constrained and
sdc, and fails:

==============  ================================================================
Check           Result
==============  ================================================================
slack           setup -124.6 ps at SS in func (699 endpoints, TNS -17.16 ns),
                worst ``u_reseq.g_plane[2].u_plane.pending[2]`` to
                ``u_reseq.late_event[3]``; hold -15.5 ps at FF in func (92) and
                -15.7 ps in shift (103); met at SS and TT
electrical      352 pins over the slew limit at SS, 35 at TT, 21 at FF, worst
                590.4 ps at ``clkbuf_feed_group_1/A`` on ``host_clk``'s root
                net; no capacitance miss
clocks          ``host_clk``'s port registers 134.6 ps from their mean at SS
                (limit 100); 18 clock pins over 60 ps of slew at TT
lvs             171 shorted net groups, one of them VDD to VSS
routing         the router's markers in 26 of 29 items
levels          failed, because the partition's run stood outside
                ``build/signoff``; with it there the check passes
                (``top-signoff-3-levels``)
==============  ================================================================

With the SPEF read back, a session of the flow's on the ECO's database
reads the same -124.6 ps at SS (run ``eco-spef-1``), where the extraction
alone read +117.3 ps with 108,465 drivers unannotated.

The flat reports (run ``flat-2``, excerpt ``runs/flat_2.txt``) on this
layout and the partition's sign-off of ``plane-signoff-18`` are the
report that section 5 asks for. With the divider pattern narrowed to the
phase flops, ``core_clk`` against ``link_clkN`` inside each partition
reads 15.6 ps at SS and ``core_clk`` within a partition 65.3 ps, both
within 80; flat insertion is 444.3 ps for ``core_clk`` and 517.9 ps for
``host_clk`` at SS at the top, their skew there 188.9 and 150.8 ps, and two
crossing rows fail (``core_clk`` to ``host_clk`` setup -40.2 ps at SS,
``host_clk`` to ``core_clk`` hold -14.2 ps at FF). Flat hold on the
receive and transmit clocks is met at every corner (``rx_clkN`` +8.2 ps at
FF, ``serdesN_tx_clk`` +56.0 ps or more). The scan flush on the final
netlist (run ``scan-flush-8``) shifted 3,388 bits through all 24 chains,
the top's eight of 1,689 to 1,690 flops, with no error.

9 Timing with the wires read back
---------------------------------

``extract_parasitics`` alone leaves most of the timer's drivers without
wire parasitics, in every session that extracts and times in the same
run. Besides the ECO sessions (section 8), this held for the sessions that
write the partition's timing views: probed on the partition's final
database at FF, 27,276 drivers were unannotated (run ``abstract-probe-1``),
and 48 once the SPEF was written and read back, the worst hold path of the
flow's SDC moving from -16.6 to -22.9 ps. The top's flow and sign-off read
those views for the four partitions. One procedure now extracts, with the
cut layers' resistance, writes the SPEF and reads it back
(``flow/scripts/extract.tcl``, commit 4595ece) for the partition's views
and transmit arcs, the top's view arcs, both ECOs and the final report.

The partition was taken on from its routed database (``plane-route-12``)
by ``make``: its hold ECO put 1,385 flops on a slower Vt at FF in func and
2 in shift, none at TT, and the setup check dropped none. Its sign-off
(run ``plane-signoff-19``, excerpt ``runs/plane_signoff_19.txt``) passes
all 27 checks: setup +13.4 ps at SS, hold +8.3 ps at FF (+4.35 before),
7.00 mW on the workload. Its views were written again; the LEF is
unchanged, the Liberty views are not.

The routed top of ``top-route-7`` was taken on from its routed database
with the stages after routing of commit 392d216 and the new views, again
from a shell script outside ``make``, since its tree stage predates commit
7d7b376 (8 threads). The Vt ECO for setup, timing on the read-back SPEF
with 64 drivers unannotated, started at -124.5 ps at SS and in three
rounds put 4,204, 92 and 17 cells on a faster Vt, ending at -72.0 ps (TNS
-0.14 ns); the hold ECO then put 369 flops on a slower Vt at FF in func and
67 in shift, and the setup check dropped 3. The share of SLVT cells at the
top rose to 14.6% (14,904 of 102,254 cells, run ``physical-8``; limit 32%).

Sign-off ran as in section 8 (run ``top-signoff-4``, excerpt
``runs/top_signoff_4.txt``): 16 checks pass, ``levels`` among them with
the partition's run in ``build/signoff``, and five stay open:

==============  ================================================================
Check           Result
==============  ================================================================
slack           setup -72.0 ps at SS in func on 3 of 31,861 endpoints (TNS
                -0.14 ns), worst ``u_reseq.g_plane[2].u_plane.pending[3]`` to
                ``u_reseq.late_event[3]``; hold -12.4 ps at FF in func (64
                endpoints) and in shift (67), worst from the fixed divider flop
                ``u_clocking.host_divider_q`` to the scan input of
                ``u_clocking.divider_sync_q``, which the hold ECO leaves alone
electrical      289 pins over the slew limit at SS, 26 at TT, 21 at FF, worst
                ``clkbuf_feed_group_1/A`` at 590.4 ps on ``host_clk``'s root net
clocks          ``host_clk``'s port registers 134.6 ps from their mean at SS;
                18 clock pins over 60 ps of slew at TT
lvs             171 shorted net groups, as in ``top-signoff-3``
routing         the router's markers in 26 of 29 items, as in
                ``top-signoff-3``
==============  ================================================================

The slews, the port skew and the shorts are those of section 8's layout,
which the ECOs do not touch: ``host_clk``'s root net at single width and
the router's 2,785 violations.

10 The top again from placement, through global routing
--------------------------------------------------------

The new partition views change the top's inputs from placement on, so the
top was built again from its scan database, outside ``build/``, by the
flow of commit 392d216 (run ``top-grt-21``, 7 threads, excerpt
``runs/top_grt_21.txt``, placement pictured in ``runs/fia_place_21.png``). It is the first
build with the trunk's rule on long clock nets (commit 7d7b376) and with
repair on global routes in two incremental rounds (commit 392d216). The
stages took 12 minutes for placement, 8 for the tree, 41 for the gated
trees, 7 for the four hold stages, 22 for global routing and its rounds and
20 for the hold passes on global routes.

The tree stage gave the figures of ``top-grt-19`` to the hundredth of a
picosecond (setup -26.75 ps at SS, hold +2.97 ps at FF), and gave the
trunk's rule to ``clknet_0_host_clk`` (355.9 um) and
``clkbuf_0_host_clk_delayed_0`` (179.1 um). The following table gives the
rest against ``top-grt-20``.

==============================  ==========================  ==========================
Step                            ``top-grt-20``              ``top-grt-21``
==============================  ==========================  ==========================
first global routing, overflow  256 (M6 149, M7 104)        208 (M6 90, M7 114)
setup before repair             -299.3 ps                   -602.3 ps
after ``repair_design``         -262.3 ps                   -602.3 ps (TNS -67.7 ns)
after setup repair              not run (``GRT-0228``)      -268.5 ps (TNS -6.78 ns)
end of the stage                -210.8 ps (TNS -54.5 ns)    -268.5 ps (TNS -6.78 ns)
hold pass, func FF              2,560 buffers               1,063 buffers
hold pass, func SS              setup -180.7 ps             setup -442.0 ps (TNS -15.3 ns)
==============================  ==========================  ==========================

The worst path before repair is the scan input ``scan_in[13]``, whose port
buffer drives 139.3 fF to ``u_plane3/scan_in[1]`` with a slew of 2.7 ns.
The worst slack stayed at -602.3 ps after ``repair_design``, and why that
round left the path was not traced. After the setup
round the worst paths end on the write data of ``u_reseq``'s bank SRAMs, with one
repeater (``wire11173``) taking 485.2 ps on its global route.

The slow functional hold pass added no hold cell, and its setup repair
stopped with ``GRT-0228`` at its first move, at gcell (299, 210), in the
hold round as before and also in a round of its own (``top-grt-21a``). The
level was then routed again in full, which left -442.0 ps. In a session
that keeps the hold round's database where the setup round stops
(``top-grt-21b``), setup stands at -267.3 ps (TNS -14.0 ns) with hold
+14.9 ps at SS. The flow now does so (commits c73c7dc and c3d8895).

The databases of this build, with the hold passes of commit c3d8895, were
put in ``build/`` with stamps that ``make`` computes equal, and detailed
routing started from them (run ``top-route-8``, 12 threads). Its first
pass left 71,549 violations after 47 minutes (55,379 in ``top-route-7``),
and the run was stopped in its second pass for want of time, so this top
has no routed database yet.

11 Gate simulation of the top
-----------------------------

Sign-off's ``gatesim`` on the routed top (run ``top-drc-1``) failed one
run of 24 on both the synthesized and the final netlist: test
``pair_state,hold_bound`` from the third random start stopped with::

    BENCH FAIL t=38716 ns: 1 credits toward FIA 0 not returned 128 ns into its restart drain or hold

The RTL testbench built with the same random start fails the same way, and
passes from an all-zero start and from seeds 1, 2 and 4 to 12, so the
cause lies before the netlist. Traced with waveforms, it is the testbench.
The far-end link driver's ``rx_clk`` had no initial value and was set low
in an ``initial`` block. From a random start of 1 that assignment is a
falling edge at time 0, which runs the frame builder once and moves that
plane's receive words 4 ns early. With seed 3 this shifted planes 0 and 1,
and in ``hold_bound`` the pair-state cell that carried all ten restart
requests reached the FIA while its unpack was still busy with another
plane's cell. The FIA dropped it, as the interface specification allows
(section 8.7), and acted on the repeated request a period later,
returning FIA 0's 15 credits in time from that request. The testbench,
however, took every request as taken when sent, so it closed its window
on the first and expected the credit back 128 ns after it.

The testbench now treats a request as taken only if no other plane's
pair-state cell reached the unpack within its busy time, as it already did
for acknowledges, and otherwise from the repeat. ``hold_bound`` starts
traffic only once the request is surely taken, and the link driver's clock
is low from its declaration. The following table gives the result.

=======================================  ==================  ==================
Run                                      Before              After
=======================================  ==================  ==================
RTL, ``pair_state,hold_bound``, seed 3   fails at 38,716 ns  passes
RTL, the same, seeds 1 to 12 and zeros   pass                pass
sign-off ``bench``, top                  not run             19 of 19
sign-off ``gatesim``, top                22 of 24            24 of 24
=======================================  ==================  ==================

The sign-off columns are runs ``top-drc-1`` and ``top-gs-2`` (excerpt
``runs/top_gs_2.txt``), both on the final netlist of ``top-route-7`` after
the ECOs of section 9. The coverage and mutant groups have not been run
again on the changed testbench outside the landing checks.

12 Flat timing on the new views
-------------------------------

The flat reports were taken again on the routed top of section 9 and the
partition of ``plane-signoff-19`` (run ``flat-3``, excerpt
``runs/flat_3.txt``). The clock rows are those of ``flat-2``. Flat setup at
SS in func reads -266.3 ps where sign-off on the partition's views reads
-72.0 ps, hold at FF -12.4 ps on ``core_clk`` and -12.7 ps on
``host_clk``, and one crossing row fails (``host_clk`` to ``core_clk``
hold, -7.5 ps at FF). The worst flat path runs from the scan input
``scan_in[15]`` through its port buffer to ``u_plane3``'s scan input,
where the partition's first hold buffer takes 592.9 ps, most of it the
wire from the port buffer across the top, and ends on
``u_plane3/u_rx_crc.crc_field[14]``::

    842.1 v port_buffer_scan_in_15/Y (BUFx16f_ASAP7_75t_SL)
   1435.0 v u_plane3/hold1404/Y (HB4xp67_ASAP7_75t_R)
   1596.1 v u_plane3/u_rx_crc.crc_field[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   -266.3   slack (VIOLATED)

The same kind of net was the worst path before repair on the first
global routes of ``top-grt-21`` (``scan_in[13]`` to ``u_plane3``, 2.7 ns
of slew), and ``repair_design`` did not buffer it there. Why the view-based
timing of sign-off does not show this path, and why repair leaves these
nets, was not traced.
