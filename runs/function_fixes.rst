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
