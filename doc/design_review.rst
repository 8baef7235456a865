.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

==========================
Modicane-FIA design review
==========================

The plan was reviewed before design work by readers who were given only the
requirements and the plan, and who worked concrete cases through it step by
step. Their faults are rows R1 to R12. A second reading of the plan found the
faults in rows S1 to S6. Each row gives the failing case, its severity, the
fix now in the specification (or the reason for none) and the run that
covers it. Section numbers refer to the specification. Bench runs are named
by their ``test`` argument, and a run marked planned does not exist yet.

1 Review table
==============

The faults are given in the following table.

=====  ========  ==============================================  ==============================================  ================================
Row    Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ================================
R1     high      An FIA reset alone restarts its sequence        Restart exchange (section 2.9), later split     ``make model`` (message model,
                 toward D at 0 while D's head for it stands at   into request and acknowledge (row S3).          reset of either end),
                 300. Every new cell falls outside the window,                                                   ``test=reset_core``
                 no credit returns and the pair stops. A reset
                 of D stops it the same way.
R2     high      A cell carrying 8 credits is lost to a CRC      Credits travel as the absolute release count,   ``make model`` (loss and
                 error, a relock or a flush, and the credits     repeated in every header and message. The       duplication),
                 never return. When a flush takes a whole        announced next sequence number starts the       ``test=link_errors``
                 burst, no later cell arrives and no skip        deadline for tail loss (sections 2.2, 2.6.5).
                 returns them either.
R3     high      With one-way traffic, credit-only cells need    Pair-state cells of 16 messages, one message    ``test=one_way``,
                 58.6 Mcell/s against 15.6 spare, and ingress    per 4 owed credits, at most 7.32 Mcell/s        ``test=workload``
                 falls to 86%.                                   (section 3.2).
R4     high      With all four soft-reset bits set, the spray    With no usable plane, data cells are            ``test=plane_reset``
                 waits, ``host_in_ready`` stays low and the      discarded and counted (section 4.4).
                 control cell that would clear the bits never
                 enters.
R5     high      Weights of 9:8:8:8 fill plane 0's queue to 64   A fill limit (default 8 cells) that the spray   ``test=latency``
                 cells, 528 ns of wait that no heartbeat sees.   treats as full, and its drain time added to
                 Plane 0's cells are skipped at the deadline     the deadline (sections 2.3, 3.5).
                 and then dropped as late.
R6     medium    After ``rst_n`` alone the host divider          Divided logic stays in reset until the first    ``test=reset_core``
                 restarts 1 ns out of phase with the TM's,       ``sync_in`` after ``rst_n``, which the TM
                 leaving 0.2 ns of the 1.2 ns host budget.       sends after every ``rst_n`` (sections 4.2,
                                                                 7.2).
R7     high      Top registers at 300 ps and partition           ``core_clk`` reaches the partition pin 150 ps   planned: flat timing across the
                 registers 150 ps below a pin at 300 ps give     before the top's registers, both levels land    hierarchy, skew and insertion
                 150 ps of skew against 100. A host divider      near 320 ps, and dividers are clocked from      scripts, at every corner
                 clocked like any flop reaches 420 ps before     early taps (section 7.4).
                 its own tree.
R8     high      21,000 cells with 4,500 scan flops need about   Partitions of 88 x 64 um in a die of 380 x      planned: synthesis cell counts,
                 3,500 um2, which is 89 to 96% of a 78 x 48 um   190 um, derived again after the first           placement utilization check
                 partition, not 62%.                             synthesis (section 8).                          (``scripts/check_floorplan.tcl``)
R9     medium    The top's named registers came to 7,554 flops   Quarter writes with three quarters of staging   planned: synthesis cell counts,
                 against 4,500 planned, 1,889 flops a chain      a plane (1,536 flops in place of 4,096), 8 top  scan chain check
                 against 1,500.                                  chains, and the planned size corrected after
                                                                 the first synthesis, never padded or cut. The
                                                                 tally of section 3.11 still puts the top near
                                                                 12,400 flops, 1,550 a chain.
R10    medium    Four planes that end cells together on one      Each quarter is read on any cycle its SRAM is   ``test=aligned``,
                 bank block both edges of one ``host_clk``       free, into four release buffers (row S6).       ``test=workload``
                 cycle in four, and release falls to 375
                 Mcell/s.
R11    medium    At a 600 ns credit round trip, 16               Destination tables fixed at 32, NUM_SOURCES     ``test=workload`` at the chosen
                 destinations carry at most 427 Mcell/s while    sizes only receive-side tables, and the round   NUM_SOURCES
                 32 carry the full rate, so throughput would     trip and the NUM_SOURCES range it allows are
                 depend on NUM_SOURCES.                          derived (section 3.3).
R12    medium    The 3,216 inputs of the 16 SRAMs need 50 ps     SRAM clock pins clocked about 60 ps ahead of    planned: hold-buffer count and
                 of hold at every corner, which at up to five    the registers that drive them (section 7.4).    FF hold slack at the top after
                 buffers an input adds thousands of hold                                                         clock tree synthesis
                 buffers to the top.
S1     high      With two quarter slots a plane, four planes     Three quarter slots a plane, quarter q in       ``test=aligned``, planned:
                 receive cells in step for one bank. Quarter 0   slot q mod 3 (1,536 flops). Quarter q+3's       pipeline model (``make model``)
                 of each is complete at edge 2, and SRAM 0       first word arrives at edge 2q+7, after quarter
                 takes the four on edges 3 to 6. The last        q's latest move at edge 2q+6 (section 3.7).
                 plane's words 2 and 3 fill its other slot, and
                 word 4 arrives at edge 5 with no place. The
                 CRC was checked in the partition, so the
                 damaged cell is released as good.
S2     high      Head s is missing and word 0 of s arrives one   When the last quarter is written, the full      ``test=protocol``, planned:
                 cycle before the deadline and passes. The       sequence number is compared again with the      pipeline model (``make model``)
                 deadline skips s, then the last quarter sets    head, including a skip on that edge, and the
                 the slot valid. The window is now s+1 to        cell is dropped as late if it has left the
                 s+16, so the real s+16 is dropped as a          window (section 2.6.3).
                 duplicate and the old s is released in its
                 place.
S3     high      Answering every restart with a restart never    Separate request and acknowledge carrying a     ``make model`` (message model),
                 ends, each round discarding buffered cells. If  17-bit restart number from ``time_in[20:4]``,   ``test=protocol`` (lost
                 the second answer is suppressed instead, one    acted on once per number (section 2.9). Two     restart), ``test=reset_core``
                 lost restart leaves the peer's head at 500      resets of one FIA with matching numbers (1 in   (far-end restart)
                 while the FIA sends from 0, every cell is       131,072) are still not told apart, which is
                 dropped and the pair stops.                     stated as a known weakness.
S4     high      Plane 0 delivers good cell s. Plane 1, 3        The partition holds each cell until its CRC     ``test=protocol``,
                 cycles later, delivers s+2 with its sequence    passes and sends only good cells, so there is   ``test=link_errors``
                 field changed to s by a link error. Both pass   no CRC-error port (section 2.5).
                 at word 0, plane 1's quarters overwrite plane
                 0's after the slot was set valid, plane 1's
                 CRC then fails, and the slot is released as
                 good. A damaged ``src`` field harms another
                 source's cell the same way.
S5     high      D sends count 0 on a slow plane, releases 16    Sequence numbers of 9 bits and release counts   ``test=protocol``,
                 cells in about 32 ns and sends count 16 on a    modulo 256, in headers and messages. A stale    ``make model`` (message model)
                 fast one. The source takes 16 credits and the   count now differs by at least 256 less the
                 TM sends 16 more. Count 0 arrives about 100 ns  progress in flight (under 64), far above the
                 later, 66 ns of it in a queue at its fill       16 outstanding, and is discarded (section
                 limit. Modulo 32 it reads as 16 credits within  3.10).
                 the 16 outstanding, and the TM overruns D's
                 window.
S6     high      Four planes in step write bank 0, keeping       Four release buffers with read-ahead in each    ``test=aligned``,
                 SRAMs 0 to 3 busy in cycles 0-3, 2-5, 4-7 and   SRAM, which read four cells at once in the      ``test=workload``
                 6-9 of every 8. With writes first, one cell's   free cycles, 500 Mcell/s in the aligned case
                 reads take at least 4 cycles, so a single       (section 3.8).
                 release buffer gives 250 Mcell/s against
                 468.75. Ordinary traffic also makes about one
                 cell in five miss its ``host_clk`` period.
=====  ========  ==============================================  ==============================================  ================================
