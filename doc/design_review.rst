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
fix now in the specification (or the reason for none) and the runs that
cover it with what they showed. Section numbers refer to the specification.

Bench runs are named by their ``test`` argument. All 11 pass against the
RTL of commit 891365c under the sign-off command's bench check, whose
mutation check caught 27 of 30 and 14 of 20 mutants. Coverage has not been
measured yet. The message and
pipeline models are the Murphi models of the specification, section 10.2.
Synthesis and placement figures come from the first synthesis of both
levels and the placement of the partition. A row marked planned names a
check whose run has not been done, with the reason.

1 Review table
==============

The faults are given in the following table.

=====  ========  ============================================  ============================================  ============================================
Row    Severity  Failing case                                  Fix                                           Covered by
=====  ========  ============================================  ============================================  ============================================
R1     high      An FIA reset alone restarts its sequence      Restart exchange (section 2.9), later split   Message model with a reset of either end:
                 toward D at 0 while D's head for it stands    into request and acknowledge (row S3).        4,464,141 states, no error, and rules R1 to
                 at 300. Every new cell falls outside the                                                    R4 came from its counterexamples.
                 window, no credit returns and the pair                                                      ``reset_core`` passes (``rst_n`` in
                 stops. A reset of D stops it the same way.                                                  mid-traffic, far-end restart). ``protocol``
                                                                                                             passes (lost acknowledge).
R2     high      A cell carrying 8 credits is lost to a CRC    Credits travel as the absolute release        Message model with loss and duplication: no
                 error, a relock or a flush, and the credits   count, repeated in every header and message.  error. ``link_errors`` passes (CRC errors on
                 never return. When a flush takes a whole      The announced next sequence number starts     credit-bearing cells, lock loss, tail loss).
                 burst, no later cell arrives and no skip      the deadline for tail loss (sections 2.2,
                 returns them either.                          2.6.5).
R3     high      With one-way traffic, credit-only cells need  Pair-state cells of 16 messages, one message  ``one_way`` passes: egress 96.74% with 15
                 58.6 Mcell/s against 15.6 spare, and ingress  per 4 owed credits, at most 7.32 Mcell/s      far ends at full rate (round trip 301 ns
                 falls to 86%.                                 (section 3.2). Pair-state cells are sent      mean, 501 ns longest), then ingress 97.20%.
                                                               ahead of waiting data cells in their plane    The first testbench runs gave egress 85.42%
                                                               queue (section 2.3).                          before pair-state cells led their queue.
R4     high      With all four soft-reset bits set, the spray  With no usable plane, data cells are          ``plane_reset`` passes (one plane, then all
                 waits, ``host_in_ready`` stays low and the    discarded and counted (section 4.4).          four, set and cleared by control cells).
                 control cell that would clear the bits never
                 enters.
R5     high      Weights of 9:8:8:8 fill plane 0's queue to    A fill limit (default 8 cells) that the       ``latency`` passes with no lost or late cell
                 64 cells, 528 ns of wait that no heartbeat    spray treats as full, and its drain time      (ingress 93.50%, egress 91.50%, throughput
                 sees. Plane 0's cells are skipped at the      added to the deadline (sections 2.3, 3.5).    not enforced in this run).
                 deadline and then dropped as late.
R6     medium    After ``rst_n`` alone the host divider        Divided logic stays in reset until the first  ``reset_core`` passes (out-of-phase
                 restarts 1 ns out of phase with the TM's,     ``sync_in`` after ``rst_n``, which the TM     ``sync_in``, no host port ready before the
                 leaving 0.2 ns of the 1.2 ns host budget.     sends after every ``rst_n`` (sections 4.2,    pulse, access in the first cycle after).
                                                               7.2).                                         ``tx_latency`` passes (realignment).
R7     high      Top registers at 300 ps and partition         ``core_clk`` reaches the partition pin 150    Run first-pass, SS, estimated wires:
                 registers 150 ps below a pin at 300 ps give   ps before the top's registers, both levels    partition pins tapped 278 ps above their
                 150 ps of skew against 100. A host divider    land near 320 ps, and dividers are clocked    registers. Flat timing of the routed top
                 clocked like any flop reaches 420 ps before   from early taps (section 7.4).                (runs top-signoff-1, flat-1), SS: core_clk
                 its own tree.                                                                               reaches the top's registers at 1,110.1 ps
                                                                                                             and the partitions' at 643.1 to 767.3 ps;
                                                                                                             skew from the top's registers to each
                                                                                                             partition's 125.1 to 358.7 ps against 100,
                                                                                                             host_clk 226.7 ps and link_clk 432 ps from
                                                                                                             core_clk against 80. Second pass, routed
                                                                                                             partition alone (run plane-signoff-9), SS:
                                                                                                             core_clk registers at 246 ps and link_clk
                                                                                                             registers at 271 ps below the partition pin.
                                                                                                             Open, in the open items.
R8     high      21,000 cells with 4,500 scan flops need       Partition outline and die derived again from  First synthesis: 21,874 cells, 3,432 um2.
                 about 3,500 um2, which is 89 to 96% of a 78   the first full pass: 102.168 x 75.87 um       Run first-pass, routed partition: 67.5% of
                 x 48 um partition, not 62%.                   partitions in a 441.288 x 259.47 um die       its core after 5,375 hold buffers. Run
                                                               (section 8).                                  plane-route-3, routed partition in the
                                                                                                             100.008 x 73.71 um core: 4,442 um2, 60.7%
                                                                                                             after 2,740 hold buffers (runs
                                                                                                             plane-signoff-9, physical-4). Met in the
                                                                                                             partition; the top has not been built around
                                                                                                             it.


R9     medium    The top's named registers came to 7,554       Quarter writes with three quarters of         First synthesis: top 71,444 cells at
                 flops against 4,500 planned, 1,889 flops a    staging a plane (1,536 flops in place of      NUM_SOURCES = 16, about four times the plan,
                 chain against 1,500.                          4,096), 8 top chains, and the planned size    and the planned size corrected. Chains of
                                                               corrected after the first synthesis, never    1,676 flops at the top and 1,626 in the
                                                               padded or cut (sections 1.1, 3.11).           partition against about 1,500; the routed
                                                                                                             top with the routed partition in each copy
                                                                                                             flushes clean on all 24 chains (run
                                                                                                             scan-flush-3). Length open, in the open
                                                                                                             items.
R10    medium    Four planes that end cells together on one    Each quarter is read on any cycle its SRAM    ``aligned`` passes (ingress 96.96%, egress
                 bank block both edges of one ``host_clk``     is free, into four release buffers (row S6).  96.72%). Unit test of ``fia_reseq`` with
                 cycle in four, and release falls to 375                                                     four planes in step on one bank: 587
                 Mcell/s.                                                                                    releases, every gap exactly 2 cycles.
                                                                                                             ``workload`` passes (egress 96.74%).
R11    medium    At a 600 ns credit round trip, 16             Destination tables fixed at 32, NUM_SOURCES   First synthesis chose NUM_SOURCES = 16.
                 destinations carry at most 427 Mcell/s while  sizes only receive-side tables, and the       ``workload`` at 16 passes: ingress and
                 32 carry the full rate, so throughput would   round trip and the plane latency it allows    egress 96.74%, round trip 247 ns mean and
                 depend on NUM_SOURCES.                        are derived (section 3.3).                    284 ns longest against the 512 ns limit of
                                                                                                             15 sources.
R12    medium    The 3,216 inputs of the 16 SRAMs need 50 ps   SRAM clock pins clocked about 60 ps ahead of  Run first-pass, FF: 2,532 SRAM inputs missed
                 of hold at every corner, which at up to five  the registers that drive them (section 7.4).  hold before repair, launched from gated
                 buffers an input adds thousands of hold                                                     registers that arrive 70 ps before ungated
                 buffers to the top.                                                                         ones. Run top-route-1: hold repair at FF
                                                                                                             added 10,684 buffers on 7,725 endpoints; the
                                                                                                             routed top's sign-off reads hold -389.6 ps
                                                                                                             at FF and -445.5 ps at SS (top-signoff-1),
                                                                                                             since the clock gates' tree runs about 240
                                                                                                             ps ahead of the registers'. Open.
S1     high      With two quarter slots a plane, four planes   Three quarter slots a plane (1,536 flops),    ``aligned`` passes. Pipeline model with
                 receive cells in step for one bank. Quarter   rotating across cells, so quarter q of the    three slots: 15,071,616 states, no error,
                 0 of each is complete at edge 2, and SRAM 0   plane's stream takes slot q mod 3. Quarter    and rule P1 (rotation across cells) came
                 takes the four on edges 3 to 6. The last      q+3's first word arrives at edge 2q+7, after  from its counterexample.
                 plane's words 2 and 3 fill its other slot,    quarter q's latest move at edge 2q+6
                 and word 4 arrives at edge 5 with no place.   (section 3.7).
                 The CRC was checked in the partition, so the
                 damaged cell is released as good.
S2     high      Head s is missing and word 0 of s arrives     When the last quarter is written, the full    Pipeline model: no error, and rule D2 (the
                 one cycle before the deadline and passes.     sequence number is compared again with the    recheck sees a skip of the same cycle) came
                 The deadline skips s, then the last quarter   head, including a skip on that edge, and the  from its counterexample. ``protocol`` passes
                 sets the slot valid. The window is now s+1    cell is dropped as late if it has left the    (7 of 36 held cells skipped and dropped as
                 to s+16, so the real s+16 is dropped as a     window (section 2.6.3).                       late).
                 duplicate and the old s is released in its
                 place.
S3     high      Answering every restart with a restart never  Separate request and acknowledge carrying a   Message model: no error. ``protocol`` passes
                 ends, each round discarding buffered cells.   17-bit restart number from                    (lost restart). ``reset_core`` passes
                 If the second answer is suppressed instead,   ``time_in[20:4]``, acted on once per number   (far-end restart).
                 one lost restart leaves the peer's head at    (section 2.9). Two resets of one FIA with
                 500 while the FIA sends from 0, every cell    matching numbers (1 in 131,072) are still
                 is dropped and the pair stops.                not told apart, which is stated as a known
                                                               weakness.
S4     high      Plane 0 delivers good cell s. Plane 1, 3      The partition holds each cell until its CRC   ``protocol`` and ``link_errors`` pass.
                 cycles later, delivers s+2 with its sequence  passes and sends only good cells, so there
                 field changed to s by a link error. Both      is no CRC-error port (section 2.5).
                 pass at word 0, plane 1's quarters overwrite
                 plane 0's after the slot was set valid,
                 plane 1's CRC then fails, and the slot is
                 released as good. A damaged ``src`` field
                 harms another source's cell the same way.
S5     high      D sends count 0 on a slow plane, releases 16  Sequence numbers of 9 bits and release        ``protocol`` passes. Message model: no
                 cells in about 32 ns and sends count 16 on a  counts modulo 256, in headers and messages.   error, and rule R6 came from its
                 fast one. The source takes 16 credits and     A stale count now differs by at least 256     counterexample.
                 the TM sends 16 more. Count 0 arrives about   less the progress in flight (under 64), far
                 100 ns later, 66 ns of it in a queue at its   above the 16 outstanding, and is discarded
                 fill limit. Modulo 32 it reads as 16 credits  (section 3.10).
                 within the 16 outstanding, and the TM
                 overruns D's window.
S6     high      Four planes in step write bank 0, keeping     Four release buffers with read-ahead in each  ``aligned`` and ``workload`` pass. Unit test
                 SRAMs 0 to 3 busy in cycles 0-3, 2-5, 4-7     SRAM, which read four cells at once in the    of ``fia_reseq``: 587 gaps of exactly 2
                 and 6-9 of every 8. With writes first, one    free cycles, 500 Mcell/s in the aligned case  cycles with four planes in step.
                 cell's reads take at least 4 cycles, so a     (section 3.8).
                 single release buffer gives 250 Mcell/s
                 against 468.75. Ordinary traffic also makes
                 about one cell in five miss its ``host_clk``
                 period.
=====  ========  ============================================  ============================================  ============================================

2 Review of the clock, floorplan and scan changes
=================================================

After the first full pass the plan's clock distribution, floorplan, power
feed and scan ordering were changed, and the changes were read the same
way by one reader who had no part in them (rows C1 to C5), and the
specification's own derivation of the distribution, the bump array and
the port-buffer strip by another (rows D1 to D6), who found the power
grid's figures and the strip sound. The faults are given in the following
table.

=====  ========  ============================================  ============================================  ============================================
No.    Severity  Failing case                                  Fix                                           Covered by
=====  ========  ============================================  ============================================  ============================================
C1     high      Partition registers sat 290 ps below the      Partition tree rebuilt (section 7.4): gates   Tree stage of ``plane-route-7``:
                 pin, and the trunk reaches the farthest       off the tree builder, split above 128         ``core_clk`` 244, ``link_clk`` 231,
                 partition pin (378 um) in at least 165 ps,    registers and balanced by feed buffers on a   ``rx_clk`` 224 ps below the pin (289, 321,
                 so partition registers land near 455 ps       delay chain; root buffers and divider fixed   275 before). Top tree stage ``top-trunk-2``:
                 against the top's 350 ps, 105 ps apart.       beside their drivers; SLVT clock cells. Top   the four pins at 164.6 to 164.9 ps. Flat
                                                               trunk scripted to equal pin arrivals.         skew and insertion scripts: not run, the
                                                                                                             top is not routed around the new partition.
C2     high      The host divider on a 100 ps tap, its flop    Host divider, inverter and mux fixed beside   ``top-trunk-2``: ``host_clk`` registers at
                 and mux (about 170 ps) and a 170 ps tree put  the ``core_clk`` pin, clocked by a BUFx4 on   332 ps mean, ``core_clk``'s at 349 ps. Flat
                 ``host_clk`` registers at 440 ps, 120 ps      the trunk's first buffer, SLVT cells; host    scripts: not run (top not routed).
                 after ``core_clk``'s.                         tree held back with ``core_clk`` to 340 ps.
C3     medium    The flow stripped the double-width rule from  Trunk nets carry rule ``clock_trunk``, which  ``top-trunk-2``: pins within 0.3 ps on
                 clock nets before global routing, and         global routing keeps; clock wires estimated   estimates. Tree-stage against routed
                 estimates used a generic clock RC, so the     with double-width M7 resistance; pins         arrivals: not run (top not routed).
                 partition pins drifted 24 to 31 ps apart      balanced by construction, so an estimate
                 after routing.                                error moves all four alike.
C4     medium    In ``shift`` the SerDes receive data had a    Written exception in the shift SDCs: the      Scan record: the covered path is untimed
                 0 ps minimum delay against the receive        ``serdes_rx_data`` ports are not timed into   and the register's scan input stays timed
                 registers' unconditional D hold arc: about    the receive registers' D pins.                (placed partition). ``plane-route-5``:
                 -300 ps on 1,024 bits.                                                                      shift hold repair added 1 um2 in all. Flat
                                                                                                             shift timing at FF: not run.
C5     medium    A lockup latch on a receive tree drives the   Written exception in ``func``: paths from     Scan record: bounded to one period with
                 scan input of a ``core_clk`` flop, and no     the receive-tree latches into ``core_clk``    hold cut, 96.7 ps used at SS; without it
                 exception covered its unconditional hold      scan inputs keep a one-period bound and lose  setup fails by 163 ps. Flush of both placed
                 arc: -16 ps at FF, -120 ps at SS.             hold, since scan enable is held low.          levels passes.
D1     high      SRAM clock pins landed 310 to 426 ps (mean    Each SRAM clock pin has a BUFx8 of its own    ``top-trunk-9``: SRAM pins at 222 to 237 ps
                 346) against registers at 349 ps, not 60 ps   beside it, on the nearest band leaf's net     against registers at 318 ps (96 ps early on
                 early, and 60 ps at SS is about 40 ps at FF,  ahead of the delay chain, about 95 ps early   average, 81 ps at the least). Hold at FF on
                 where the SRAMs need 50 ps of hold: 416 SRAM  at the slow corner (section 7.4).             the SRAM inputs after routing: not run.
                 inputs missed hold at FF before repair,
                 worst -69.6 ps.
D2     high      Top ``core_clk`` registers reached 385 ps at  Gates split before the tree and moved to      ``top-trunk-9``: latest 336.8 ps, mean
                 the latest against 350, and the balance       their parts; SRAM loads off the delay         318.4 ps, at the slow corner on placement
                 holds every register back to the slowest      chains; BUFx16f delay buffers; floor 315 ps.  estimates. Routed flat insertion: not run.
                 gated tree, so a shorter trunk cannot bring
                 them under it.
D3     high      ``host_clk`` was balanced to 340 ps before    Each clock's target now takes the other's     ``top-trunk-9``: ``host_clk`` registers 310.6
                 ``core_clk``, and never pulled up to          arrival as its floor, and the host chain      to 339.1 ps (mean 319.8), ``core_clk``'s mean
                 ``core_clk``'s final target: 50 to 150 ps     steps with BUFx16f cells (50 ps steps with    318.4 ps. Routed flat skew: not run.
                 apart in one run.                             BUFx12 spread them over 121 ps).
D4     high      In shift the host mux's test input sat        The test input is fed from the first trunk    ``top-trunk-9``: every register in shift
                 behind a leaf's local tree and delay chain:   buffer's net through three BUFx4 cells that   within 269 to 337 ps (``top-trunk-7``: host
                 host registers 215 ps after ``core_clk``'s    match the divided clock at the mux (102.5     registers at 402 ps). Routed shift hold: not
                 at SS, shift hold -103 ps.                    against 110.8 ps).                            run.
D5     high      The hierarchy budget used the partition's     Top floor set from the routed view: pins at   ``top-grt-7``: partition pins 181 ps and top
                 placement estimate (250 ps). The routed       165 ps plus about 160 ps, 325 ps (now 315,    registers 357 ps on average on global routes
                 partition's view gives about 160 ps, so its   and not binding). The trunk's clock nets      (tree balanced on estimates at 318 ps). Flat
                 registers land before the top's, and the      route on M6 and M7.                           skew on routed levels: not run. Open.
                 top's hold-back only adds insertion.
D6     medium    The plan derives no hold-buffer volume:       The divider flop's scan path is left to hold  Top on the ``top-trunk-9`` tree, placement
                 2,238 endpoints missed hold at FF before      repair. Clocking the receive capture          estimates: 1,679 endpoints missed hold at FF
                 repair, among them the host divider flop's    register ahead of its delay chain is not      and took 1,518 buffers, shift with scan
                 scan path (-175 ps at SS), and each received  taken up.                                     enable free 105, the slow corner none.
                 bit takes four HB4 cells in the partition.                                                  Routed hold repair: see the top's record.
=====  ========  ============================================  ============================================  ============================================

