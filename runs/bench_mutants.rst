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
