.. ============================================================================
.. bench_mutants.rst : testbench and mutation check under sign-off
.. ============================================================================

Testbench and mutation check under sign-off
===========================================

The testbench's 11 runs pass under ``signoff run signoff/fia.toml --only
lock,design,bench`` at commit 891365c, in about 18 s of simulation. Its
figures are given in the following table.

==============  ============  ===========  =======================================
Run             Ingress (%)   Egress (%)   Note
==============  ============  ===========  =======================================
``workload``    96.61         95.38        two-way, 15 tracked far ends
``one_way``     95.51         94.92        receiving from 15, sending to 16 to 31
``one_way``     97.72                      sending to 15 that send nothing back
``aligned``     96.96         95.36        four planes in step on one bank
``latency``     96.20         92.30        planes at 100 to 220 ns, not enforced
==============  ============  ===========  =======================================

The first mutation run, on the RTL and testbench just before commit c06a37f, caught 23 of 30 mutants over all
modules (bar 85%), with survivors in the tracker's filter shift and latency
spread, the spray's pick, the receive lock count, the counter-clear decode
and the skip pick's rotation. Tests were added from the specification for
each behaviour they showed unchecked: each deadline skip is timed against
the specified deadline, each plane's share of the cells is held to its
weight, a counter write must clear that counter alone, and the
third marker after a receive reset must be the one that locks. The mutation
check of ``make test``, run in a clean clone of commit 891365c, gave:

=====================  ========  ======  ==============
Draw                   Caught    Bar     Result
=====================  ========  ======  ==============
all modules            27 of 30  85%     90.0%, pass
control logic          14 of 20  70%     70.0%, pass
=====================  ========  ======  ==============

The control-logic figure sits at its bar. Survivors left in the draw:

- all modules: a receive FIFO row's write enable with ``!full`` stuck at 1
  (a write when full, which the design never reaches), the pair-state
  sweep's idle visit stuck at 0, the skip pick's rotation mask losing one
  bit;
- control logic: a bit of the pair-state rotation timer, the resequencer's
  restart check at word 0, the pair-state idle age, the descrambler's word
  valid into the header capture, a transmit buffer fill pointer stepping on
  ``tx_start``, and the receive CRC stage's valid on a receive reset.

The pair-state idle message timing and rotation are still unchecked, which
leaves three of these survivors. Coverage was not measured.

Plane reset, random starts and pair-state timing
------------------------------------------------

Four weaknesses of the testbenches were closed at commits 9cb05bd to
133cf93, with the RTL unchanged. Each new check was seen to fail once on an
RTL copy outside the repository, mutated as given in the last table.

The partition bench failed from random start states
(``+verilator+rand+reset+2``, seeds 3 and 6) at 1 ns with::

    BENCH FAIL t=1 ns: first non-zero transmit word is not a frame marker: 0x7ccef854...

Its line checker took ``serdes_tx_data`` on every ``serdes_tx_clk`` rise,
including the random ones before reset had acted. The link register is
cleared on the first rise after ``rst_n`` rises, so the checker now reads
only rises with ``rst_n`` high, and every check on the words it reads is
kept. Seeds 1 to 20 and the all-ones start pass, and sign-off runs seeds 3
and 6 as two more runs of the partition bench.

After the plane reset, the partition's ``TX_CELLS`` read 272 while the
bench counted 271 ``tx_pull`` pulses. Prints from a copy of the bench traced
the difference to the bench. ``plane_rst`` rose at the port half a cycle
before edge 12166. On that edge ``plane_reset`` and ``plane_rst_q`` rose
inside the partition, and the framer, at a slot end with buffer 1 ready
(``take`` = 2'b10), also registered ``tx_pull``. ``tx_reset`` followed on
edge 12167 and cleared the framer on edge 12168. ``TX_CELLS`` counted the
pulse on edge 12167, but the bench counted ``tx_pull`` only while
``plane_rst`` was low. Sixteen reset phases in the copy showed pulses in
the first and second cycles in which ``plane_rst`` is high and never later.
The bench now counts every pulse for ``TX_CELLS``, reads the register after
the reset, and fails on a pulse after the second cycle of a reset. The
interface specification (section 6.2, note 2) gives the rule.

The top's bench now clears a plane reset in mid-traffic with a cell waiting
at the spray, and follows it to its far end. Plane 1 is put in reset while
only planes 0 and 1 are enabled and ``FILL_LIMIT`` is 1, so plane 0 stays
full, the spray holds cells instead of discarding them, and no cell accepted
after the reset took effect may be lost. A probe in a copy of the bench
showed the spray picking the waiting cell for plane 1 (``take`` high,
``eligible_q`` = 4'b0010) in cycle 8637, the first in which the partition's
``plane_rst`` is low. A first version with every other plane disabled could
not reach that cycle: the spray's ``usable_q`` lags the register by one
cycle, so it discarded the cell behind the control cell in the last cycle of
``plane_rst`` and picked the next one a cycle late. The interface
specification allows this (section 7). While a plane is in reset, in this
case, with plane 2 alone and with all four, the bench also requires its
``serdesN_tx_data`` to be zero and every cell that reaches its receive port
to be dropped.

The ``pair_state`` run times the local FIA's idle and rotation messages.
The specification now states the idle rule as the RTL implements it
(section 2.8): the message falls due on the fifth quarter tick of
``PS_IDLE_TIME`` after the last data cell, so between 1 and 5/4 of it. A
cell without a restart message leaves 256 cycles after its first message,
which gives each message's placement from its link time. The run printed::

    pair_state: idle message toward FIA 3 placed about 1216 ns after its last data cell, PS_IDLE_TIME 1024
    pair_state: idle message toward FIA 12 placed about 1272 ns after its last data cell, PS_IDLE_TIME 1024
    pair_state: idle message toward FIA 20 placed about 1064 ns after its last data cell, PS_IDLE_TIME 1024
    pair_state: idle message toward FIA 27 placed about 880 ns after its last data cell, PS_IDLE_TIME 700
    pair_state: idle messages toward every far end placed 272 to 344 ns after the data cell, PS_IDLE_TIME 256

With ``PS_ROTATE_TIME`` at 100 ns, each of the 31 far ends got one count
message per rotation, 3,200 ns apart within 88 ns, in peer order. The first
mutation run of the new bench (``mutants_2``) stopped because ``pair_state``
failed with no mutant on: two cells toward one peer left on different
planes out of order, and the bench took the later arrival's number as the
highest. It now keeps the highest number sent (commit bc1e49a). The next run
(``mutants_3``) caught survivor 92 but not 94, which turned out to change
the idle age of peer 15 alone, one of the peers that the first trials left
out. Commit 133cf93 therefore sends one data cell to every far end in turn,
400 ns apart so that each idle message leaves in a cell of its own, and
times every idle message. This adds 12.4 us to the run. In ``mutants_4``
the ``pair_state`` run caught both, 94 with::

    BENCH FAIL t=24970 ns: pair_state: 0 count messages toward FIA 15 after its last data cell, expected 1

and 92 with::

    BENCH FAIL t=31690 ns: pair_state: rotation message toward FIA 26 after FIA 9, expected FIA 10

The draw is the same in all three runs, and its other survivors stay: the
receive FIFO's write when full and the skip pick's rotation mask over all
modules, and in control logic the resequencer's restart check at word 0,
the descrambler's valid into a header clock gate, the fill pointer stepping
on ``tx_start`` and the receive CRC stage's valid on a receive reset.

The runs were made as follows, each with ``NUM_CORES=4`` on four pinned
cores::

    signoff run signoff/fia.toml --only mutants --out build/signoff/mutants_1
    signoff run signoff/fia_plane.toml --only bench,coverage --out build/signoff/plane_bench_1
    signoff run signoff/fia.toml --only lock,design,bench --out build/signoff/bench_4
    signoff run signoff/fia.toml --only mutants --out build/signoff/mutants_3
    signoff run signoff/fia.toml --only mutants --out build/signoff/mutants_4
    signoff run signoff/fia.toml --only coverage --out build/signoff/coverage_1
    signoff run signoff/fia_plane.toml --only bench,coverage --out build/signoff/plane_bench_4
    signoff run signoff/fia_plane.toml --only mutants --out build/signoff/plane_mutants_1

The figures before and after are given in the following table. The first
column is at commit 0df7528.

=============================================  ==========================  ==========================
Figure                                         Before (0df7528)            After (133cf93)
=============================================  ==========================  ==========================
Partition bench, random starts                 seeds 3 and 6 fail          seeds 1 to 20 pass
``TX_CELLS`` after a plane reset               272 against 271, unchecked  272 against 272, checked
Top bench runs, all pass, simulation time      11, 18.2 s                  12, 12.4 to 17.8 s
Top mutants, all modules                       28 of 30 (93.3%)            28 of 30 (93.3%)
Top mutants, control logic                     14 of 20 (70.0%)            16 of 20 (80.0%)
Partition mutants, all and control             27 of 30, 19 of 20          27 of 30, 19 of 20
Partition coverage, lines and branches         97.9%, 96.8%                97.9%, 96.8%
=============================================  ==========================  ==========================

Each new check and the mutated copy it failed on are given in the following
table. The mutations were made in copies of the RTL outside the repository
and switched on by a plus argument of a copy of the bench.

=============================  ====================================================  ====================================================
Check                          Mutation                                              Failure
=============================  ====================================================  ====================================================
link read after reset          no reset on the gearbox's link register, seeds 3      first non-zero transmit word is not a frame marker
                               and 6                                                 (t=24 ns)
``TX_CELLS`` after a plane     ``TX_CELLS`` ignores ``tx_pull`` while                ``TX_CELLS`` after a plane reset reads 0x0000010f,
reset                          ``soft_reset`` is high                                expected 0x00000110
``tx_pull`` late in a reset    cell buffers and framer ignore ``plane_rst``          tx_pull high in cycle 9 of a plane reset
first access, no cell lost     cell buffers held in reset 8 cycles after             TM cell toward FIA 27 accepted at 8553 ns, after
                               ``plane_rst`` falls                                   the plane reset had taken effect, was lost (sent 0)
zero words in reset            framer, scrambler and gearbox ignore ``plane_rst``    serdes2_tx_data not zero in soft reset
no received cell in reset      receive path ignores ``plane_rst``, lock bit          host_out released a cell from source 12 seq 39
                               masked                                                that arrived on plane 2 with its receive logic in
                                                                                     soft reset
idle timing                    a data cell sets the idle age to 7, not 0             idle message toward FIA 3 placed 1472 ns after its
                                                                                     last data cell, expected 1024 to 1312
rotation                       bit 9 of the rotation timer's increment stuck at 1    rotation message toward FIA 23 after FIA 19,
                                                                                     expected FIA 20
=============================  ====================================================  ====================================================

The rotation mutation is survivor 92 of ``mutants_1``. The idle mutation
acts on every peer, while survivor 94 acts on peer 15 alone, which only the
sweep of every far end reaches. What stays unchecked: the top bench proves the first-cycle pick only through the
probe, since it cannot see inside the design, so a change in the spray's or
queue's timing would move the pick without failing the run. The rotation is
timed at 100 ns a turn only, not at the reset value of 1,024 ns, which
takes 32.8 us a rotation. The top bench was not run from random starts.

Transmit data as ``rst_n`` falls
--------------------------------

The interface specification (section 7) now gives ``serdesN_tx_data`` as
zero from the moment ``rst_n`` falls, without a ``serdesN_tx_clk`` rise,
because the partition's link reset gates the port and ``rst_n`` asserts
that reset asynchronously. The top's transmit link checker still required
every change of the word to come with a forwarded clock rise, so
``reset_core`` failed at commit 6905cc6 on all four planes::

    BENCH NOTE t=5320 ns: serdes0_tx_data changed in cycle 5320 without a serdes0_tx_clk rise
    BENCH FAIL t=26237 ns: serdes0_tx_data changed in cycle 5320 without a serdes0_tx_clk rise

The checker now takes ``rst_n`` and records the time of each edge. With
``rst_n`` high, a change of the word still needs a rise in the same cycle,
since that rule backs the four-period multicycle path of the crossing
(specification, section 7.3). A change to zero is allowed only when
``rst_n`` is low and fell at or after the previous sample. While ``rst_n``
is low, the word must be zero in every sample taken after the fall, and a
change in that time fails too. The bench drives ``rst_n`` on the falling
``core_clk`` edge on which the checker samples, so the sample at the fall
itself may see either word, and the edge times are compared instead of the
sampled levels. In ``reset_core``, ``rst_n`` falls at 5319 ns and the word
is first sampled at zero at 5320 ns.

The partition's own bench has no check on when ``serdes_tx_data`` changes,
and it asserts ``rst_n`` only from time zero, so it is unchanged. The
partition's sign-off runs the top's bench as well, with the new check on
every partition.

Each check was seen to fail on a copy of the RTL outside the repository,
built with the bench of commit aee2022, as given in the following table.

===============================  ==================================================  ===================================================
Check                            Mutation in ``fia_tx_gearbox``                      Failure (``reset_core``)
===============================  ==================================================  ===================================================
zero in reset                    port without the reset gate                         serdes0_tx_data not zero in cycle 5320, 1.0 ns
                                 (``serdes_tx_data = link_word``)                    after rst_n fell
zero in reset, change in reset   reset gate taken through two ``core_clk`` flops     serdes0_tx_data not zero in cycle 5320, then
                                                                                     changed in cycle 5321 without a rise
change only with a rise          port driven from the hold register, which loads     serdes0_tx_data changed in cycle 110 without a
                                 one ``core_clk`` cycle ahead of the rise            serdes0_tx_clk rise (also in ``workload``)
===============================  ==================================================  ===================================================

The bench of commit 6905cc6 passes ``reset_core`` on the copy without the
reset gate, which is the case that the zero check adds. The runs under
sign-off were made at commit aee2022 as follows::

    signoff run signoff/fia.toml --only bench --out build/signoff/bench_1
    signoff run signoff/fia_plane.toml --only bench,coverage --out build/signoff/plane_bench_1

The results before and after are given in the following table.

==========================================  ========================  ==========================================
Figure                                      Before (6905cc6)          After (aee2022)
==========================================  ========================  ==========================================
Top bench, ``reset_core``                   fails at 26237 ns         passes
Top bench under sign-off                    not run                   19 of 19 items, 47 s
Partition bench under sign-off              not run                   15 of 15 items, 122 s
Partition coverage, lines and branches      not run                   99.5%, 99.5% (own bench 97.9%, 96.8%)
Bench without the reset gate, reset_core    passes                    fails
==========================================  ========================  ==========================================

Mutants and gate-level simulation were not run. The new zero check applies
from the first sample after the power-on fall at 0.25 ns, so on a netlist
from a random start it relies on the reset synchronizer's asynchronous
clear. No gate-level run has been made with it. The check samples once a
cycle, so a word that reaches zero late but before the next sample is not
told apart from one that is zeroed at once.
