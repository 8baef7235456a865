.. ============================================================================
.. protocol_models.rst : Murphi runs of the message and pipeline models
.. ============================================================================

Protocol models, first runs
===========================

The restart, window, skip and credit rules were model-checked before the
resequencing and pair-state RTL was written, with ``make model`` (rumur,
C compiled with ``-O2 -mcx16``, 15 threads).

================  ===================================================  ============  ========  =========
Model             Size                                                 States        Time      Result
================  ===================================================  ============  ========  =========
message           window 2, seq mod 8, counts mod 8, 2 planes,         4,464,141     94 s      no error
                  one reset of each end
pipeline          2 planes, 2 banks of 4 SRAMs, 3 staging slots,       15,071,616    94 s      no error
                  window 2, seq mod 4, 2 release buffers
================  ===================================================  ============  ========  =========

Each rule below was found by a counterexample of a first version, and
switching it off in ``build/murphi/variants`` reproduces that counterexample.

======  =======================================================================
Rule    Statement
======  =======================================================================
R1      after ``rst_n``, ignore everything received for a round trip before
        the first request (else a stale cell enters the new window)
R2      a restart number differs from the one used before the reset
R3      acknowledge only after a drain of one plane transit (else a stale
        count returns a credit for a cell the peer still holds)
R4      take cells from a source only once it has acknowledged the own
        request (else a crossed restart mixes two sessions in one window)
R5      the stored next sequence number moves with the head
R6      a count that would return more than is outstanding is discarded
R7      end the hold only on a confirm of the acknowledge, repeated until
        the confirm comes (else data follows a lost acknowledge and is dropped)
P1      staging slots rotate across cells, not by quarter index within a cell
D2      the last-quarter recheck must see the skip of the same cycle
======  =======================================================================

A later run added the restart confirm (rule R7 below): the acting end
holds its data until the requester has confirmed its acknowledge and
repeats the acknowledge until then. ``HOLD_CONFIRM`` in
``model/murphi/fia_messages.m`` switches back to a hold that ends on its
timer alone, and that variant fails in 4,347 states with a lost
acknowledge followed by a data cell dropped as from an unknown source.
The following table gives the runs, on two threads.

================  ===================================================  ============  ========  =========
Model             Variant                                              States        Time      Result
================  ===================================================  ============  ========  =========
message           confirm, planes as a symmetric set                   3,441,968     141 s     no error,
                                                                                                 cover hit
message           hold on the timer alone                              4,347         < 1 s     data cell
                                                                                                 dropped
pipeline          unchanged                                            15,071,616    479 s     no error
================  ===================================================  ============  ========  =========

On two threads the pipeline model runs past the 300 s that ``make model``
gives a model, so that target fails there. On 15 threads it took 94 s.

rumur fixes a checker's thread count when it generates it, from the
generating machine unless told otherwise, so ``make model`` now pins it at
eight (``THREADS`` in ``model/murphi/Makefile``). Run ``model-3`` (eight
threads, beside a single-threaded layout session and two two-thread probes)
passed both models: message 3,441,968 states in 103 s, pipeline 15,071,616
states in 125 s, no error in either, 4 minutes 36 seconds for the target.

The message model runs one direction of data, one pair and one reset of each
end, with timers replaced by the conditions they stand for. The pipeline
model has two planes of four and no host back-pressure. Rules P3 (recheck
every quarter against the window) and P4 (a slot stays out of the window
until its release reads finish) rest on argument only: the reduced model
does not reach the three-cycle waits of four planes, so it passes with them
switched off.
