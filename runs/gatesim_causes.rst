.. ============================================================================
.. gatesim_causes.rst : causes of the partition's gate simulation misses
.. ============================================================================

Partition gate simulation, causes of the misses
===============================================

1 Run
-----

The ``gatesim`` check of ``fia_plane`` in run ``plane-gatesim-3`` (commit
3c8fef5) simulates the partition's synthesized and final netlists inside the
top-level testbench, with the top in RTL, from all ones and from seeds 1 to 3.
It passed 0 of its 22 items. On each netlist 31 of the 44 runs passed. All 11
runs from all ones stopped at 2 ns, ``protocol`` failed from seed 1 and
``plane_reset`` from seed 3.

The runs were repeated from their .cmd files, then with the partition in RTL,
then with read-only prints bound into the top's RTL and with a one-time value
dump of the whole bench. Every miss appears unchanged with the partition in
RTL, at the same time and with the same figures, so none of them comes from
the netlist.

2 Host port active in reset, all ones
-------------------------------------

Every run from all ones stops on its first check of the host port::

    BENCH FAIL t=2 ns: host port active in reset: ready 1 out_valid 1 credit_valid 1

The testbench declares ``rst_n`` low from time 0 (``logic rst_n = 1'b0``), so
``rst_n`` never falls. The ``host_clk`` domain is reset only by the
asynchronous clear of ``u_clocking.u_host_reset_sync``, and ``host_clk`` is
stopped while ``rst_n`` is low. Without a falling edge the simulator never
runs that clear, and no ``host_clk`` edge comes to do it instead. The core
synchronizer still clears on ``core_clk`` edge 1, because the simulator takes
its reset branch on the clock edge, and it then holds the host divider low
from edge 2. The registers in the following table, under ``fia_tb.dut``,
therefore keep their start value of 1 through the whole 48 ns reset.

=====================================================  =====  ==========================================
Register                                               Start  Cleared
=====================================================  =====  ==========================================
``u_clocking.u_host_reset_sync.stage1``, ``stage2``    1      never (they load 1 once ``host_clk`` runs)
``u_clocking.g_host_reset[0:2].host_aligned_q``        1      50.5 ns, first ``host_clk`` rise
``u_ingress.ready_q``                                  1      52.5 ns, second ``host_clk`` rise
``u_egress.out_valid_q``, ``credit_out_valid_q``       1      52.5 ns, second ``host_clk`` rise
``u_clocking.host_divider_q``                          1      1.5 ns by ``core_sync_n``, without a rise
=====================================================  =====  ==========================================

The time the reset takes to reach ``host_in_ready``, ``host_out_valid`` and
``host_credit_valid`` is compared in the following table. The figures come
from prints in a copy of the testbench whose host check reports and goes on.

======================================  ==========================================================
Case                                    Host ports low
======================================  ==========================================================
specification, section 4.1              within the cycle in which ``rst_n`` falls, no clock edge
testbench check                         by ``core_clk`` edge 2 (the check fails from edge 2)
this run, no falling edge               from edge 51, after ``rst_n`` rises at 48 ns
``rst_n`` falling at 0.25 ns            from 0.25 ns, before edge 1
======================================  ==========================================================

The RTL meets the requirement and section 4.1. In silicon the clear is
level-sensitive and gates the three ports as long as ``rst_n`` is low. The
check is sound, and looser than the specification. The fault is the
testbench's stimulus, which judges the port before the reset has acted. The
host units take no ``core_clk`` reset copy, so the depth of those copies plays
no part.

The fix is in ``tb/fia_tb.sv``. ``rst_n`` starts high and falls at 0.25 ns,
before the first ``core_clk`` edge. The assertion gate at the end of the file
must then wait for ``rst_n`` low before it waits for high, because otherwise it
opens at time 0 and ``u_sequencer.restart_alone`` fires at 1 ns from a random
start, as a first trial showed. The cost is about six lines and no RTL
change. With it, all 11 runs from all ones pass the host check on both
netlists. Gating the ports with ``core_sync_n`` as well would bring them low
by edge 1 in simulation, but it puts a ``core_clk`` path on three host
outputs with 800 ps output delay and changes frozen RTL, so it is not
proposed.

3 One late cell too many, ``protocol`` from seed 1
--------------------------------------------------

The run fails on its closing counter check::

    deadline race: 9 of 36 held cells skipped and dropped as late
    BENCH FAIL t=35982 ns: CELLS_LATE (0x004c) reads 0x0000000a, expected 0x00000009

The deadline race in ``run_protocol`` arms ``fabric.hold_next[12]`` once for
each of 36 trials 300 ns apart, then fixes ``expect_late``. Source 12 sent its
whole window of 16 cells at about 16,000 ns (numbers 278 to 293, with 278 held
on plane 2 by the trial before last) and sent nothing more before the race
ended. The hold of the last trial (plane 3, 160 ns) was therefore never taken
in the race. It stays armed and takes the first cell of source 12 in the
closing traffic, about 15 us later. Prints bound into ``fia_reseq_plane`` show
it on the synthesized netlist::

    30902.5  plane 2  header src 12 seq 295
    31022.5  plane 2  header src 12 seq 299
    31041.5  plane 3  header src 12 seq 294
    31049.5  plane 3  close_late src 12 slot 6

Number 294 arrives 139 ns behind 295 and is dropped at its last quarter. The
design counts it correctly as the tenth late cell. From a zero start the same
leftover hold takes number 297, which arrives 134 ns behind 298, inside its
deadline, and the run passes. A held cell is meant to land near the deadline,
so a few nanoseconds decide which side it falls on. The fault is the
testbench's. The fix is one line in ``run_protocol`` that clears
``fabric.hold_next[source]`` after the last trial. With it, ``protocol`` from
seed 1 passes on both netlists, still with 9 late cells.

The random start moves this timing through the testbench alone.
``fia_tb_link_out`` sets ``rx_clk`` to 0 in an initial block, and a random
start fills ``rx_clk`` before that block runs. Where it starts at 1, the
block makes a falling edge at time 0 and the far-end framer produces its
first word early. From seed 3, ``u_rx0.position`` and ``u_rx1.position`` read
1 at 0.2 ns against 0 from a zero start, so every word on those planes
arrives one receive clock (4 ns) earlier for the whole run. With that one
edge skipped, ``protocol`` from seed 1 gives exactly the zero-start result
(7 of 36, pass). Value dumps of the RTL build at 120 ns and 3,000 ns show
many design registers without a reset that differ from a zero start. Those
inspected are pipeline, address and data registers held behind a valid flag
(for example ``u_sequencer.sent_dest``, ``u_pair_state.held_count`` and
``u_queue0.gap_row_q``), and none of them changed the result of the runs
examined. The early word is a legal phase of an asynchronous receive link, so
it is worth keeping as a variation.

4 Traffic not drained, ``plane_reset`` from seed 3
--------------------------------------------------

The run waits 20 us in its drain::

    BENCH FAIL t=29970 ns: traffic did not drain: toward_local 0 from_local 16 from_local[30]=8 from_local[31]=8

With all four planes in soft reset (between 7,600 and 8,100 ns), ``fia_spray``
discards data cells in its ``discard_mode`` after ``fia_sequencer`` has
numbered them, and their credit is not returned. It comes back only after the
far end has skipped the numbers at its deadline and its count has reached the
FIA. Toward destinations 30 and 31 the TM had 8 cells each flushed or
discarded and no credit left from 7,987 ns. Their credits came back at
10,105 ns, after ``drain()`` had stopped traffic at about 9,910 ns. No later
cell toward 30 or 31 was accepted to pass over the lost ones, so the
scoreboard keeps them as accepted in an open window and never retires them.

The credit returns toward destination 30 on the synthesized netlist are given
in the following table, with their counts in parentheses.

==========  ====================================================  ==========================  ===========
Start       Returns after 7,000 ns                                Last cell toward 30         Result
==========  ====================================================  ==========================  ===========
seed 3      7,195 (4), 7,417 (4), 10,105 (12)                     7,987 ns                    not drained
zero        7,045 (4), 7,295 (4), 7,569 (4), 9,349 (8)            9,435 ns                    pass
==========  ====================================================  ==========================  ===========

The start dependence is the same ``rx_clk`` edge at time 0. With it skipped,
seed 3 passes on the netlist. From all ones every ``rx_clk`` starts at 1, and
``plane_reset`` then fails in the same way on destination 28 once the host
check of section 2 is fixed. Zero starts with seeds 1 to 12 all pass.

Against the specification the fault is the RTL's. Section 2.1 of the
specification treats a cell with no usable plane like one toward a closed
destination, which takes no sequence number and has its credit returned at
once. The interface specification's ``CELLS_DISCARDED`` row also counts
these cells as discarded with their credit returned. The testbench accepts
either behaviour ("may or may not hold a sequence number"), and its drain then
depends on whether a later cell passes the lost ones before traffic stops.
The two ways out are given in the following table.

=========================  ====================================================================================
Fix                        Cost
=========================  ====================================================================================
RTL to the specification   ``fia_sequencer`` discards before numbering when no plane is usable and returns the
                           credit. RTL change after freeze with its reason. The owed adder ORs a discard into a
                           count update today, since discards reach only blocked peers, and must add instead.
                           The spray's ``usable_q`` is a cycle late and must agree at both edges of the reset.
                           Top synthesis, equivalence, bench and mutants again. A trial of the discard decision
                           alone, in a copy, tripped ``u_sequencer.tm_credit_held`` at 8,028 ns.
specification to the RTL   Section 2.1 and the ``CELLS_DISCARDED`` row say that these cells keep their numbers
                           and their credits return through the far end's skip. ``run_plane_reset`` keeps
                           traffic on after the clear until every destination has had a cell accepted after
                           it, within a limit. Two document edits and about ten testbench lines.
=========================  ====================================================================================

The second is proposed for the next pass, because the RTL is frozen and its
behaviour is sound. It holds traffic toward the affected destinations for
about 2 us after a reset of every plane.

Further seeds show the same weakness in the other direction. From seeds 4 to
8 ``plane_reset`` fails on the netlist with ``toward_local 16 from_local 0``.
From seed 4 the cells of source 8 stop reaching the top after number 90 at
7,811 ns, its far end announces next sequence number 107 at 9,046 ns, and no
later cell of source 8 arrives before the drain stops the far ends, so the
scoreboard holds the 16 lost cells as waiting. Losing them is specified
(section 4.4), so this is the testbench's. The testbench change above, applied
to sources as well as destinations, should cover it. It was not tried, and
this case was not analysed further. With the ``rx_clk`` edge at time 0
skipped, seed 4 passes with the partition in RTL.

5 Results before and after
--------------------------

The following table gives the runs that pass on the synthesized netlist, 11
for each start. The "after" column uses copies of the testbench with the
fixes of sections 2 and 3. The last column also skips the ``rx_clk`` edge at
time 0, which is a check of the cause and not a proposed fix. The final
netlist gives the same figures in every column.

==========  ===========  ============  ================================
Start       Before       After         After, no ``rx_clk`` edge at 0
==========  ===========  ============  ================================
all ones    0            10            ``plane_reset`` passes
seed 1      10           11            not run
seed 2      11           11            not run
seed 3      10           10            ``plane_reset`` passes
total       31 of 44     42 of 44
==========  ===========  ============  ================================

The two runs that still fail are ``plane_reset``, on the drain of section 4.

6 What was run and what was not
-------------------------------

The following was run, one simulation at a time and with at most two build
threads, in the diagnosis folder beside the sign-off outputs.

- The sign-off's own build of the synthesized netlist, from its .cmd files,
  repeated the miss of ``workload`` from all ones.
- A build with the partition in RTL and the same Verilator options ran
  ``protocol`` and ``plane_reset`` from seeds 1 to 8 and from zero starts.
- Builds with read-only prints bound into ``fia``, ``fia_reseq_plane`` and
  ``fia_sequencer`` gave the timelines above, and one with ``--trace`` gave
  the value dumps at 0.2, 120 and 3,000 ns from seed 3 and from a zero start.
- Copies of ``tb/fia_tb.sv``, ``tb/fia_tb_host.sv``, ``tb/fia_tb_link_out.sv``
  and ``rtl/top/fia_sequencer.sv``, whose changes a plusarg selects, were
  built against the synthesized and the final netlist and run 44 times on
  each, with the single runs named above.

The following was not done or not checked.

- ``signoff run`` was not run during the diagnosis. The fixes of sections 2
  and 3 were then written into ``tb/fia_tb.sv``, and ``signoff run --only
  bench`` on the top passed 18 of 18 items with the figures unchanged (run
  ``bench-tbfix-1``). The fix of section 4 stands nowhere yet.
- The RTL fix of section 4 went no further than its first trial, whose
  assertion failure was not analysed.
- The testbench change of section 4 was not written or tried.
- With the partition in RTL, random starts also end on ``serdesN_tx_data is
  neither zero nor a frame marker`` at 1 ns (seeds 2 and 5 to 8). This is the
  link-side register of ``fia_tx_gearbox`` that already stands as a
  four-state miss, and it does not appear in the netlist runs.
- Starts other than all ones, seeds 1 to 8 and the zero starts named above
  were not run.

7 Plane reset drain, fix and results
------------------------------------

The fix of section 4 was taken in the documents and the testbench, and no
RTL changed. Section 2.1 of the specification and the ``CELLS_DISCARDED``
row of the interface specification now say that a data cell toward an open
destination that finds no usable plane is numbered by the sequencer, then
discarded by the spray and counted. It keeps its sequence number and its
outstanding count, and its credit returns once the destination has skipped
the number at its deadline. The error table of section 5 of the
specification was split in the same way.

``run_plane_reset`` now calls ``await_recovery`` after plane 2 alone and
again after all four planes, once their links have locked and with traffic
still on. The task notes the time and waits, for at most 10 us, until no
peer holds a cell in either scoreboard that was accepted or due before that
time. A later delivered cell then retires the lost ones, as it always has.
Each peer that is past its older cells has ``local_loss_ok`` cleared, so a
skip or a missing cell after the reset fails the run. Before, the flag stayed
set from the first reset to the end. The skip check after the drain also
asks the far ends to skip at least ``CELLS_FLUSHED`` plus
``CELLS_DISCARDED`` cells, since discarded cells keep their numbers. The
waits are printed, as in seed 3 on the synthesized netlist::

    plane reset: every peer past its older cells 250 ns after the mark
    plane reset: every peer past its older cells 2600 ns after the mark
    FIGURE cycles 16132
    BENCH PASS

The results before and after are given in the following table. The RTL row
is a build of the top's testbench with the partition in RTL, run from a zero
start, all ones and seeds 1 to 8.

============================  =====================================  ================================
Check                         Before                                 After
============================  =====================================  ================================
``bench`` of ``fia``          18 of 18, ``bench-tbfix-1``            18 of 18, ``bench-planereset-1``
ingress, egress (%)           96.61, 95.38                           96.61, 95.38
``gatesim`` of ``fia_plane``  20 of 22, ``plane-gatesim-4``          22 of 22, ``plane-gatesim-5``
``plane_reset``, gate runs    4 of 8 (seed 3, all ones fail)         8 of 8
``plane_reset``, RTL runs     3 of 10 (seeds 3 to 8, all ones fail)  10 of 10
============================  =====================================  ================================

The check was shown to fail on a loss outside the reset. A copy of the
testbench drops one data cell toward a far end on its plane 500 ns after the
second wait. From a zero start it fails::

    BAD INPUT t=12079: data cell seq 95 toward FIA 7 dropped on its plane
    BENCH FAIL t=12435 ns: FIA 7 skipped seq 95 from the local FIA at its deadline

From seed 3 it fails in the same way on seq 91 toward FIA 24. The same drop
in a copy of the previous testbench, 2,000 ns after the locks, passes from a
zero start (seq 100 toward FIA 15 dropped at 11,883 ns, ``BENCH PASS``),
because the flag was still set and the counter check allows 20 uncounted
cells. The copies were built outside the repository and were not kept.

Run ``plane-gatesim-5`` ends in ``SIGNOFF FAIL`` on its own pending item,
``nothing fails under the pending row fia_plane:gatesim:*: remove the row``.
That row and the README's list of gate simulation misses are out of date
and were left as they are. The gate runs cover seeds 1 to 3 and all ones,
so seeds 4 to 8 were checked in RTL only, and coverage and mutants were not
run again.

8 A survivor after the reset fix
--------------------------------

The partition's full sign-off run after these fixes (``plane-signoff-3``)
passed every check but ``mutants`` and ``slack``. The mutant
``u_link_divider.sync_seen`` stuck at 1 survived (25 of 30, against 85%):
with it the transmit logic starts at the release of ``rst_n`` instead of
waiting for the first ``sync_in`` pulse, and no test looked at the link
before that pulse. ``core_reset`` now fails on any non-zero
``serdesN_tx_data`` from 24 cycles after the release of ``rst_n`` until the
sync pulse, and ``reset_core`` waits 113 cycles for its pulse instead of
13. The bench still passes 18 of 18 with unchanged figures
(``bench-syncseen-1``), and the partition's mutants check then caught 26 of
30 (86.7%) and 19 of 20 (95.0%) (``mutants-plane-2``), the mutant above
among them.
