.. ============================================================================
.. spec.rst : specification of Modicane-FIA
.. ============================================================================

==========================
Modicane-FIA specification
==========================

1 Design
========

Modicane-FIA joins one 200G port group of the traffic manager (TM) to a
four-plane switch fabric. It is built in ASAP7 for a 1.0 GHz ``core_clk``,
and the line-card chip carries two of them. Ingress takes up to one 512-bit
cell per ``host_clk`` cycle and sustains 15 in 16. Each data cell receives a
per-destination sequence number and the release count owed to its
destination, is sprayed by weight into one of four plane queues, and leaves
through one of four identical plane partitions. Each partition drives two
bonded 32 Gb/s SerDes lanes as one 256-bit word per ``link_clk`` cycle. Cells
received from the planes are checked in the partition, written a quarter
cell at a time into the resequencing buffer, and released in per-source
order to the TM, at most one per ``host_clk`` cycle.

Ports, cell, frame and message formats, and registers are given in the
interface specification and are not repeated here.

The RTL under ``rtl/`` is frozen at commit b1c08e7, the RTL from which both
levels were synthesized, placed, routed and signed off in the first full
pass. A later RTL change needs a reason from a report, a review finding or a
failing test, recorded in ``runs/`` with the change. The four-state reset
check already gives one (section 9): ``serdesN_tx_data`` is unknown from
power-on until the first ``link_clk`` edge. The partition's cell buffers now leave
plane reset with the ``plane_rst`` port, so that a cell in the first cycle
after the reset is kept (run *Partition, second pass*, section 6).

1.1 Levels
----------

The design has two levels, given in the following table.

=========  ==============  =========  ==========================  ==========================  =======================================
Level      Module          Instances  Plan                        Synthesized size            Macros
=========  ==============  =========  ==========================  ==========================  =======================================
top        ``fia``         1          72,000 logic cells, 13,400  71,444 cells, 12,966        8 ``fakeram7_64x256``, 8 ``fakeram_256x128``
                                      flops, at NUM_SOURCES = 16  flops and gates, at
                                                                  NUM_SOURCES = 16
partition  ``fia_plane``   4          21,000 cells, 4,500 flops   21,874 cells, 6,509 flops   none
=========  ==============  =========  ==========================  ==========================  =======================================

The synthesized sizes come from the first synthesis of both levels (run
record *First synthesis and the choice of NUM_SOURCES*). The top's first
estimate was 18,000 cells and 6,000 flops. It synthesized to about four
times that, mostly in 512-bit cell registers (host buffers, staging,
release buffers, pair-state cells) and in the per-source and
per-destination tables, so the top's planned size is corrected to 72,000
logic cells at NUM_SOURCES = 16, and the block as a whole to about 155,000
placed cells with the four partitions. No logic was added or removed to
approach a plan. The sign-off size ceiling of the top is twice the
corrected plan, 144,000 cells.

The partition is hardened once and placed four times (``u_plane0`` to
``u_plane3``) without mirroring, so the path from time stamp to SerDes port
is the same netlist in all four planes. All 16 SRAMs are placed at the top.
Each plane queue is two 64x256 SRAMs, and the resequencing buffer is eight
256x128 SRAMs in two banks of four. Keeping the queues at the top sets the
height of the top's band by two stacked queue SRAMs and keeps the die near
2:1, where partitions holding their own queues would make it about 20%
larger.

NUM_SOURCES is the number of tracked sources. It sizes only the receive-side
tables (window, deadline timers, release counts and restart state a source).
The destination tables always have 32 entries, since ``dest`` is 5 bits, so
ingress throughput does not depend on NUM_SOURCES. NUM_SOURCES is 16, the
default of the top's parameter. Trial synthesis gave 86,189 cells at 32 and
71,444 at 16 in the first synthesis, and 16 is nearest the first estimate of 18,000.
Section 3.3 shows what 16 tracked sources allow. Sources 16 to 31 are
untracked, as given in the interface specification, section 1.

1.2 Units
---------

The top's units are given in the following table, in data-flow order.

=====================  ===========================================================================
Unit                   Function
=====================  ===========================================================================
``fia_clocking``       host divider and clock mux, reset synchronizers, ``sync_in`` and time bus
                       pipelines of equal depth to the partitions
``fia_ingress``        two-cell host input buffer, control-cell capture, transfer to ``core_clk``
``fia_sequencer``      per-destination sequence numbers, outstanding counts and credit return
``fia_spray``          smooth weighted round robin over the eligible planes
``fia_plane_queue``    64-cell queue of one plane (four instances), streams words to the partition
``fia_reseq``          receive staging, window check, quarter-write arbiters, release buffers,
                       deadline timers
``fia_tracker``        heartbeat latency filters, spray weights and deadline
``fia_pair_state``     pair-state messages, restart exchange, received counts
``fia_egress``         transfer of released cells and control answers to ``host_clk``
``fia_control``        control-cell decode, registers and counters, configuration buses
=====================  ===========================================================================

The partition's units are given in the following table.

=====================  ===========================================================================
Unit                   Function
=====================  ===========================================================================
``fia_tx_cell``        two transmit cell buffers
``fia_tx_crc``         CRC-32 of each buffered cell, added to the scrambled header
``fia_framer``         32-slot frames, heartbeat in slot 0, idle cells in empty slots
``fia_heartbeat``      heartbeat stamp from the time bus
``fia_scrambler``      additive scrambler, restarted at each marker
``fia_tx_gearbox``     four ``core_clk`` words into one 256-bit ``link_clk`` word, output register
``fia_link_divider``   divide-by-4, ``sync_in`` alignment, clock mux
``fia_rx_fifo``        ``rx_clk`` input register and 8-entry asynchronous FIFO
``fia_rx_align``       marker hunt and lock
``fia_descrambler``    descrambling, 64 bits a cycle
``fia_rx_crc``         CRC-32 check, 64 bits a cycle
``fia_rx_cell``        cell hold until the CRC verdict, heartbeat latency
``fia_plane_regs``     plane registers and counters on the configuration bus
=====================  ===========================================================================

2 Normal operation
==================

2.1 Ingress and sequencing
--------------------------

A cell is transferred on ``host_in`` on a ``host_clk`` edge where valid and
ready are both high. The two entries of the host input buffer are the input
registers themselves, and ``host_in_ready`` is registered from the fill after
each edge, so a cell offered against a high ready is never lost. Control
cells go to the control unit (section 2.10). Data cells are read by the
``core_clk`` side of the buffer and pass to the sequencer.

The sequencer keeps three values for each of the 32 destinations: the next
sequence number (9 bits, modulo 512), the outstanding count (cells sent and
not yet credited back, 0 to 16) and the last release count accepted from
that destination. For a data cell toward destination D it writes ``src``
from ``SOURCE_ID``, ``seq`` from D's counter and ``credit`` with this FIA's
own release count for cells from D, and then advances the counter. The TM
holds 16 credits for each destination, which is the size of the
resequencing window, and must send a data cell only against a credit. A cell
sent without a credit is still sent and counted, and an assertion flags it in
simulation.

A data cell toward a destination that is not open for data is discarded by
the sequencer, counted in ``CELLS_DISCARDED``, and its credit is returned to
the TM at once. Such a cell takes no sequence number. A destination is not
open until it has acknowledged this FIA's restart, nor while this FIA is
acting on a restart request from it (section 2.9). A cell of any type but
data or control is dropped and counted in ``BAD_TYPE``, and no credit is
returned for it.

When no plane is usable because every plane is disabled or in soft reset, a
data cell toward an open destination is numbered as usual and then
discarded by the spray (section 2.3). It is counted in ``CELLS_DISCARDED``,
it keeps its sequence number and it stays in the outstanding count, so no
credit is returned for it then. The spray takes this decision from the
``PLANE_ENABLE`` and ``PLANE_RESET`` bits of the previous ``core_clk``
cycle. The destination skips the missing number at its deadline and counts
it in its own ``CELLS_LOST`` (section 2.6.5). The credits come back with
the release counts that cover the skips (section 2.2). A run of n such cells
is skipped in n deadlines, and a TM that spent every credit toward a
destination during the reset can send nothing toward it until then.

2.2 Credits
-----------

The destination counts, for each source, the cells it has released or
skipped, modulo 256. This release count is sent as it stands, never as an
increment, in the ``credit`` field of every data cell toward that source and
in pair-state messages. The source subtracts the last count it accepted from
that destination, modulo 256. If the difference is no larger than the
outstanding count, it is taken: the outstanding count falls by the
difference, the same number of credits is queued for the TM, and the count
becomes the last one accepted. A larger difference is discarded and counted
in ``COUNTS_REJECTED``. A lost or repeated count therefore neither loses nor
adds credits. Counts that arrive on several planes in one cycle are applied
one at a time (interface specification, section 8.6), and a count that meets
a restart of its peer in the sequencer's pipeline is dropped, which is safe
because the next count carries the same information.

Credits reach the TM on ``host_credit_valid``, ``host_credit_dest`` and
``host_credit_count``, one destination per ``host_clk`` cycle with 1 to 16
credits. Every destination with credits waiting is served, and the order in
which they are served is free.

2.3 Spray and plane queues
--------------------------

The spray places at most one cell every other ``core_clk`` cycle, which is
one per ``host_clk`` cycle. Pair-state cells go ahead of data cells. A plane
is eligible when its ``PLANE_ENABLE`` bit is set, its ``PLANE_RESET`` bit is
clear, and its queue holds fewer cells than ``FILL_LIMIT``. Among eligible
planes the spray uses smooth weighted round robin. Each plane keeps a
current value. In each pick, the eligible plane with the largest value is
chosen (the lower plane number on a tie), each eligible plane adds its
weight to its value, and the chosen plane gives back the sum of the eligible
planes' weights. A plane that is not eligible keeps its value, and a new
weight counts from the update after it is taken (section 3.6). Weights come
from the tracker (section 2.7).

With no eligible plane the spray holds the cell, the host input buffer fills
and ``host_in_ready`` falls. With no usable plane at all, data cells are
discarded instead (section 2.1), so control cells behind them still reach the
control unit. A pair-state cell finished then is discarded too. Its counts
are absolute and its restart messages are repeated (section 2.9), so no
exchange depends on it.

A plane queue holds 64 cells in two 64x256 SRAMs, words 0 to 3 in the low
SRAM and words 4 to 7 in the high one, both written in one cycle. The queue
sends a cell to its partition as eight words on eight consecutive cycles
while its transmit credit is above zero (interface specification, section
3.1). The fill limit bounds the wait in a queue, which the deadline covers
(section 3.5).

A pair-state cell is written at the tail of its plane queue like any cell,
but it is sent next, after the cell already leaving. Its row is left as a
gap, which the head steps over later. Only one gap is open at a time, and a
pair-state cell written while one is open is sent in order. The gap row is
counted in the queue's fill until the cell ahead of it has been read out,
because the tail cannot reuse it before then, so a row is written only
after its cell has left. The counts in a
pair-state cell close the credit loop, and in a queue held at its fill limit
by the FIA's own traffic they would otherwise wait behind about seven data
cells. In the first testbench runs this cut the mean wait from queue write
to the start of sending from 47.6 ns to 7.3 ns (run record *Testbench, first
runs against the RTL*).

2.4 Partition transmit
----------------------

The partition takes a cell into one of its two transmit cell buffers and
computes its CRC-32 as the words arrive, with the ``crc`` field taken as
zero. The framer builds frames of 32 cell slots. Slot 0 carries the
heartbeat, stamped with the time bus, and the other slots carry waiting cells
or idle cells. All words but the frame marker are scrambled. The scrambler is
additive, so the CRC is XORed into the scrambled header word at the gearbox,
which gives the same link word as scrambling the finished header. The
gearbox packs four words into one 256-bit link word, which leaves the
partition's output register on ``link_clk`` together with the forwarded
``serdes_tx_clk``. The formats are given in the interface specification,
sections 4 and 5.

A buffer can be picked for a slot once word 1 of its cell is stored, before
the last word has arrived. This relies on the rule that a cell is eight words
on consecutive cycles, and the CRC is final by the time the gearbox needs it.
The buffer is freed, and ``tx_pull`` pulsed, in the cycle after its cell is
picked, while its words are still being read. A new cell written into it
cannot overtake the read, because its word k is written at least one cycle
after word k was read and both advance one word a cycle. The link divider
therefore never holds in the middle of a slot (section 7.2). The other
buffer is read next, and the freed one is needed again 16 cycles after its
pick. Word 0 of the next cell must therefore be on ``tx_data`` no later than
12 cycles after the cycle in which ``tx_pull`` is high, otherwise that slot
carries an idle cell (interface specification, section 3.1).

After ``rst_n`` the transmit logic waits for the first ``sync_in`` pulse, so
the first frame starts in phase with the other dividers. The framer starts
four slots before the first frame, so that frame already carries a stamped
heartbeat. The partition sends zero words until the first frame marker, so
the first non-zero word on the link is a marker.

2.5 Partition receive
---------------------

Each 256-bit SerDes word is registered on ``rx_clk`` and written into an
8-entry asynchronous FIFO. The ``core_clk`` side reads it, looks for the
frame marker, locks after three markers 64 link words apart, and loses lock
after four missed markers in a row (interface specification, section 5.3).
While locked it descrambles and checks the CRC 64 bits a cycle. It spends
four cycles on each link word of a data or pair-state cell, and one cycle on
each link word of a heartbeat or idle cell.

Each cell is held in the partition until its CRC verdict is known, and only
data and pair-state cells with a good CRC are sent to the top, as eight words
on eight consecutive cycles (interface specification, section 3.2). One cell
buffer is enough, because word k of the next cell is written no earlier than
the cycle in which word k of the held cell is sent. A cell with a bad CRC is
dropped and counted in ``RX_CRC_ERRORS``. A heartbeat with a good CRC gives
``hb_valid`` and ``hb_latency`` (interface specification, section 5.4).

Holding the cell keeps a damaged header out of the resequencing buffer. A
link error in ``seq`` or ``src`` would otherwise pass the window check at
word 0 and overwrite a slot that already holds a good cell, before the CRC
failure was known (design review, row S4). There is therefore no CRC-error
port between the partition and the top.

2.6 Resequencing
----------------

2.6.1 Window and slots
~~~~~~~~~~~~~~~~~~~~~~

The buffer holds a 16-cell window for each tracked source. A cell with
sequence number ``seq`` from source ``src`` has slot ``{src, seq[3:0]}``, in
bank ``seq[0]`` at row ``{src, seq[3:1]}``. A bank is four 256x128 SRAMs, and
SRAM q of a bank holds quarter q (words 2q and 2q+1) of each cell in that
bank. At NUM_SOURCES = 16 only rows 0 to 127 are used, and the SRAMs keep
their 256 rows so that NUM_SOURCES can be raised to 32 without a new macro.

Each source has a head, the oldest sequence number not yet released or
skipped, and a valid bit for each of its 16 slots. A received data cell is
in the window when ``(seq - head) mod 512`` is below 16. The release count
of a source is the low 8 bits of its head.

2.6.2 Word 0
~~~~~~~~~~~~

The header is decoded when word 0 arrives at the top, so the slot address is
ready for the first quarter write. A pair-state cell goes to the pair-state
unit and is not written into the buffer. A data cell is dropped and counted
in ``CELLS_UNKNOWN`` when its source has not yet acknowledged this FIA's
current restart request (section 2.9), or when ``src`` is NUM_SOURCES or
above. The top does not check ``dest``, since the fabric delivers by it and
the CRC covers it. A data cell outside the window, or whose slot is already
valid, is dropped and counted in ``CELLS_LATE``. A slot whose cell has been
picked for release but not yet read out counts as outside the window. The
window check takes into account the head moves made while it was in
progress, and a restart of the source takes effect one cycle after the
pair-state unit signals it.

2.6.3 Staging and quarter writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each plane has three quarter slots of staging, two words each. The slots
rotate across cells, not by quarter index within a cell. Quarter q of the
plane's stream of cells, counted across cells, is held in slot q mod 3. A
quarter asks for its SRAM in the cycle after its second word arrives.
Quarter 0 asks before the window check has ended, and its grant is used only
if the cell was kept. There is one arbiter and one write bus for each
quarter index, shared by SRAM q of both banks, so one quarter q is written
per cycle in either bank. Up to four planes can ask in one cycle, and they
are served in rotation from the plane after the last one served (interface
specification, section 8.1). A quarter therefore waits at most 3 cycles, and
section 3.7 shows that the three slots never overrun. A cell that the head
passes, or whose source restarts, while its quarters are being written
writes no further quarter, so it never overwrites a newer cell in the same
slot.

When the last quarter of a cell is written, its full sequence number is
compared again with the head, as moved by any skip or restart on the same
edge. The slot is set valid only if the cell is still in the window.
Otherwise the cell is dropped as late and the slot stays clear. Without this
second check, a cell that passed at word 0 one cycle before its head was
skipped would be set valid after the window had moved on, and would be
released in place of the cell 16 later that shares its slot (design review,
row S2). Two planes that close the same slot on one edge set it once, and
the higher-numbered plane's cell is counted as late.

2.6.4 Release
~~~~~~~~~~~~~

The release scheduler picks, in rotation, a source whose head is valid and
for which a release buffer is free. It assigns the head cell to that buffer
and advances the head, which frees the slot and advances the release count.
There are four release buffers of 512 bits. Each buffer reads its cell's
four quarters, each from its own SRAM in any cycle in which that SRAM has no
write, and reads of one quarter are served in the order the buffers were
assigned. Writes always go first (interface specification, section 8.2). The
next head of the same source can be picked while the first is still being
read. Buffers pass their cells to egress in the order they were assigned, so
the cells of a source leave in sequence. Egress takes at most one cell per
``host_clk`` cycle, and a control answer goes ahead of a released cell that
waits in the same cycle.

A freed slot is not rewritten before its cell has been read. The cell that
shares it, 16 sequence numbers later, is sent only after the source has
received the credit for the freed cell, which takes two plane crossings,
while a buffer reads its four quarters within 16 cycles (section 3.8).

2.6.5 Deadline
~~~~~~~~~~~~~~

For each source, a timer runs while the head is missing and either a later
cell of the window is valid or the source's announced next sequence number
lies beyond the head. The announced number comes from the source's
pair-state messages, and it is taken only when it is at most 16 ahead of the
head. It lets the timer start when the cells lost are the last of a burst
and no later cell arrives. When the timer reaches the deadline (section
3.5), the head is skipped, the release count advances, and ``CELLS_LOST``
counts one. At most one head is skipped in a cycle, over all sources. The
timer is loaded again on each move of the head, so each missing cell waits a
full deadline, and a burst of n lost cells takes n deadlines.

2.7 Tracker
-----------

The tracker filters each plane's heartbeat latency with an exponential
average, ``f = f + (x - f) / 2^FILTER_SHIFT``, kept with 7 fraction bits. A
plane is stale when no heartbeat has arrived for 768 ns (three frame times),
so a single lost heartbeat does not drop it. The first heartbeat after a
stale period loads the average with the new sample.

From the planes that are not stale, the tracker takes the minimum and the
maximum filtered latency. With every plane stale, the spread is 0. A plane's
weight is 15 less one for each full 8 ns (one cell time) by which it trails
the fastest plane, and 1 when it trails by 14 steps or more. A stale plane
has weight 1, since the state of its transmit direction is not known. The deadline is computed from the spread in
section 3.5. New weights are in use by the spray within 7 cycles of a
heartbeat's arrival at the top's boundary (section 3.9).

2.8 Pair-state messages
-----------------------

A pair-state message carries, for one peer, this FIA's release count for
cells from that peer and its own next sequence number toward it, or a
restart request, acknowledge or confirm (interface specification, section
4.2). A
sweep visits one peer a cycle, so each peer is visited every 32 cycles. On a
visit, a count message for peer P is sent in any of three cases:

* 4 or more credits are owed to P, that is, the release count for P has moved
  by 4 or more since the last count sent to P in a header or a message. The
  count booked as sent is the value that header or message carried.
* The next sequence number toward P has changed, and no data cell has left
  for P for ``PS_IDLE_TIME`` to 5/4 of it. The idle timer ticks every
  quarter of ``PS_IDLE_TIME``, and the message falls due on the fifth tick
  after the sequencer numbered the last data cell for P.
* P's turn has come in the rotation, which takes one peer every
  ``PS_ROTATE_TIME`` in ascending order over all 32 peers. The rotation
  moves on at every tick, and a peer whose turn has come keeps it until a
  count message may go to it.

Count messages go only to a peer that has sent a request or acknowledge, and
never to a peer in its restart drain or hold (section 2.9). Messages are
gathered into one pair-state cell. The cell leaves when it holds 16
messages, or when its first message has waited 256 cycles, or 32 cycles if
it holds a restart message. No message is gathered while a finished cell
waits for the spray. A peer can appear more than once in one cell, because
it is visited every 32 cycles while a cell gathers for up to 256. The later
message then carries the newer count, and since messages are applied in
slot order and counts are absolute, the earlier one changes nothing. Section
3.2 shows that the overhead stays within the planes' spare capacity.

A received message is applied alone, whatever cell it came in, in slot order
from message 0. The top unpacks one pair-state cell at a time, one message a
cycle. A pair-state cell that starts on any plane while another is still
being unpacked is dropped without a count, because its counts are repeated
and its restart messages are sent again. A count, in a message or a data
header, is applied as in section 2.2 when it comes from any peer, tracked
or not, that has sent a request or acknowledge. The counts of one cell are
applied one at a time in slot order, so a later count for the same peer is
never lost. A next sequence number is applied as
in section 2.6.5 when the source has acknowledged this FIA's request and is
not in its drain or hold. Restart messages follow section 2.9. Nothing is
applied in the first 2,048 cycles after ``rst_n``.

2.9 Restart exchange
--------------------

After ``rst_n`` an FIA has no state for its peers, while each peer still
holds a window, a head and counts for it from before. The restart exchange
brings both directions of each pair back to sequence number 0 and release
count 0. Its drain is counted in phases of 512 cycles, so it is a range of
one phase, and its hold in half phases of 256 cycles, so it is a range of
256 cycles. It runs as follows (interface specification, section 8.4):

1. On its first ``core_clk`` cycle out of reset, the FIA takes its 17-bit
   restart number from ``time_in[20:4]``.
2. For 2,048 cycles it ignores every received cell and message, so nothing
   sent before the reset reaches the new session. It does not wait for a
   write of ``SOURCE_ID``. The requests carry the ``src`` of their cell, so
   ``SOURCE_ID`` must be written within these 2,048 cycles.
3. It then sends each peer (0 to 31, itself included) a request with the
   number, repeated every ``PS_ROTATE_TIME`` until that peer acknowledges
   the same number. ``ACKED_PEERS`` shows the peers that have.
4. A peer acts on a request once for each number from any source F. It
   clears its window for F if F is tracked (slots, head, release count,
   announced number),
   sets its own sequence number toward F and its last accepted count from F
   to 0, and returns to the TM all credits outstanding toward F. It then
   drains for 1,024 to 1,536 cycles, sending F nothing but restart messages,
   and only then sends the acknowledge. It then holds data and counts
   toward F until F has confirmed that number and 513 to 768 cycles have
   passed since the spray took the pair-state cell carrying the first
   acknowledge, and repeats the acknowledge at each rotation tick until the
   confirm comes. The hold ends on the next visit of F after both (section
   2.8), within 40 cycles. During the drain and the hold its ingress cells
   for F are discarded as in section 2.1. A repeated request is answered
   with another acknowledge, at once or at the end of the drain.
5. An FIA that receives an acknowledge of its own current number clears its
   state for that peer in the same way, marks the peer acknowledged, and from
   then on sends it data cells and takes cells from it. It answers that
   acknowledge, and each repeat of it, with a confirm of the number. A
   confirm is never answered. An acknowledge of another number is ignored,
   and a repeat changes no state. Cells from a source that has not
   acknowledged this FIA's current request are dropped and counted in
   ``CELLS_UNKNOWN``.

The waits rest on the plane transit bound of section 3.10. The listen period
is two transits, so that the cells sent before the reset leave the planes
before any request can be answered. The drain is at least one transit, so
that cells and counts the peer sent before it acted have arrived before the
acknowledge. The confirm ends the hold, so that no data cell leaves for the
requesting FIA before it has taken the acknowledge and none is dropped as
from an unknown source. An acknowledge can be lost at the requesting FIA's
unpack (section 2.8), in the spray with no usable plane, in a plane reset or
on a link, and the repeats make good each of these. The message model found the listen period, the
new number at each reset, the drain, the clearing of state on the
acknowledge and the rule that cells are taken only from a source that has
acknowledged (section 10.2).

Requests and acknowledges are separate messages. If each restart message
were answered by another, the exchange would never end, and each round would
discard the buffered cells. If the second answer were suppressed instead, a
single lost restart message would leave the peer's head where it was while
the FIA sends from 0, so all cells would be dropped and the pair would stop
(design review, row S3).

Two resets of one FIA whose ``time_in[20:4]`` happen to match are not told
apart by its peers. The restart number therefore rests on the time bus not
being reset with the FIA. For unrelated reset times a match happens once in
131,072. The peer then answers the second request without clearing its
window, the cells of the pair are dropped as late, and the pair stays
stopped until another ``rst_n`` of either end. ``CELLS_LATE`` rising at both
ends with ``ACKED_PEERS`` set shows the case.

2.10 Control cells
------------------

A control cell carries one register access (interface specification,
section 4.3). It is taken from ``host_in`` like any cell, also while all
planes are in soft reset. Control cells are executed one at a time in the
order they were accepted, and a second one waits in the host input buffer
until the first has its answer. Plane registers are reached over the
configuration bus of that plane (interface specification, section 3.3), so
plane registers can also be read while the plane is in soft reset.

3 Sizes and margins
===================

This section derives the main sizes and margins. Figures that follow from
the requirements by arithmetic are exact. Figures that rest on latencies,
cell areas or logic depth are plan estimates and are marked so, until a
named run replaces them.

3.1 Plane capacity
------------------

A plane sends one 256-bit link word every 4 ns, so one cell every 8 ns
(125 Mcell/s). Slot 0 of each 32-slot frame carries the heartbeat, leaving
31 slots for cells::

    4 x 31/32 x 125 Mcell/s = 484.375 Mcell/s

This is 96.875% of one cell per ``host_clk`` cycle (500 Mcell/s), against the
15 in 16 (93.75%, 468.75 Mcell/s) that ingress sustains. The spare capacity
of 15.625 Mcell/s carries the pair-state cells.

3.2 Pair-state overhead
-----------------------

The worst case for the spare capacity is one-way traffic, where the FIA
receives 468.75 Mcell/s from sources it never sends to, so no data header
carries the counts. A message is sent for each 4 credits owed::

    468.75 Mcell/s / 4           = 117.19 Mmessage/s
    16 messages / 117.19 Mmsg/s  = 136.5 ns to fill a cell, below 256 ns
    468.75 / 4 / 16              = 7.32 Mcell/s

Each cell is full at this rate, and 8.30 Mcell/s of the spare remains.
Below 62.5 Mmessage/s a cell leaves at most every 256 ns, which is 3.9
Mcell/s, so the overhead never exceeds 7.32 Mcell/s. A peer that appears
twice in one cell only moves messages from later cells into this one, since
each message still carries 4 or more credits.

Rotation messages add one message every ``PS_ROTATE_TIME``. Requests to
peers that never acknowledge, as in a fabric that is not fully populated,
repeat at every rotation tick for good, in up to two pair-state cells a
tick::

    2 cells / 1,024 ns  = 1.95 Mcell/s     (reset value)
    2 cells / 256 ns    = 7.81 Mcell/s     (PS_ROTATE_TIME = 256)

With data at the full ingress rate, the counts and the requests at the reset
value, the planes carry 478.02 of 484.375 Mcell/s. At 256 the overhead is
15.13 Mcell/s, within the spare 15.625. Acknowledges repeated toward a peer
that has not confirmed take the same ticks, and a peer present in the fabric
confirms the first one that reaches it. An idle message goes to a peer at
most once for each data cell toward it. The least ``PS_IDLE_TIME`` of 64 is
not derived but was found in simulation with the TM always offering. Both
least settings are given in the interface specification, section 6.1.

The ``one_way`` testbench run measures the case with 15 tracked far ends
sending to the FIA at full rate, and gave an egress of 96.74% while the
FIA sent 12.37 Mcell/s of pair-state cells. That figure includes the
fabric's own gathering toward the testbench's far ends and is not the FIA's
overhead alone.

3.3 Credit round trip and NUM_SOURCES
-------------------------------------

With 16 credits for each destination, the rate toward one destination is at
most 16 cells per credit round trip (RTT). Full ingress rate therefore needs
the traffic spread over at least ``468.75 Mcell/s x RTT / 16`` destinations,
one for each 34.13 ns of round trip. The 32 destination tables allow 512
cells in flight, enough for a round trip up to 1,092 ns. On the receive
side, at most NUM_SOURCES sources send to this FIA, each with 16 credits
toward it, so the full egress rate needs::

    NUM_SOURCES x 16 / RTT >= 468.75 Mcell/s
    RTT <= 34.13 ns x NUM_SOURCES

Counts, requests and acknowledges are taken from all 32 peers, so sending
to any destination runs at the full rate whatever NUM_SOURCES is. Only the
receive side is limited: at NUM_SOURCES = 16 this FIA releases cells from
FIAs 0 to 15 alone, so the FIAs that send to it must be numbered 0 to 15.
The FIA's own number is one of the 16. With the other 15 sending at the full
rate, each sends 31.25 Mcell/s and the round trip must stay within::

    16 cells / 31.25 Mcell/s = 512 ns      (15 sources)
    16 x 16 / 468.75 Mcell/s = 546 ns      (16 sources)

The round trip is built up in the following table, as the mean at full load.
L is the plane latency from one partition's SerDes port through the switch
plane to the other's, which is the fabric's and not this design's. The
design's steps are plan estimates, and the measured totals follow.

=============================================================  ==============  ==============
Step                                                           Two-way, ns     One-way, ns
=============================================================  ==============  ==============
source ingress to plane queue                                  8               8
plane queue wait (at most 66 at the default fill limit)        17              17
partition transmit (buffers, CRC, framer, gearbox)             20              20
plane                                                          L               L
destination partition receive (FIFO, alignment, CRC hold)      22              22
staging, quarter writes, release pick                          12              12
count waits for a carrier (note 1)                             16              137
destination spray, queue and partition transmit                39              39
plane                                                          L               L
source partition receive                                       22              22
count applied, credit on ``host_credit_*``                     7               7
total at NUM_SOURCES = 16, 15 sources                          163 + 2L        284 + 2L
=============================================================  ==============  ==============

Note 1: with two-way traffic the count rides in the next data cell toward
the source, a mean of 16 ns at 31.25 Mcell/s a pair. With one-way traffic
it waits for 4 credits owed (a mean of 1.5 cells, 48 ns), for the sweep (a
mean of 16 ns) and for the pair-state cell to fill (a mean of 73 ns in the
``one_way`` run), and then goes ahead of the data in its plane queue.

The testbench's far ends are models without partitions or queues, and its
planes take L = 64, 80, 96 and 112 ns (88 ns mean). The round trip that they
see is therefore L twice plus the FIA's own steps from destination partition
receive to destination partition transmit. The following table gives the
measured figures. All are within the 512 ns limit of 15 sources.

=============  ==============  =================  ==================  ==========================
Run            Mean RTT, ns    Longest RTT, ns    FIA's share, mean   FIA's share, plan
=============  ==============  =================  ==================  ==========================
``workload``   247             284                71 ns               89 ns
``one_way``    301             501                125 ns              210 ns
=============  ==============  =================  ==================  ==========================

The plane latency that the fabric may have follows from the plan's totals,
which keep the design's steps at both ends, as given in the following table.
At NUM_SOURCES = 16, with 15 sources at full rate, a fabric with L up to
174 ns two-way and up to 114 ns one-way keeps the full rate. The
testbench's longest one-way round trip (501 ns with L at most 112 ns) shows
that the limit is near in one-way traffic.

=============  ====================  ==================  ==================
Sources        RTT limit, ns         L, two-way, ns      L, one-way, ns
=============  ====================  ==================  ==================
15             512                   174                 114
16             546                   191                 131
=============  ====================  ==================  ==================

A fabric with a longer plane latency needs NUM_SOURCES raised toward 32,
which doubles the limit.

3.4 Receive FIFO
----------------

The ``core_clk`` side reads the FIFO faster than the link fills it. With 31
data slots of two link words each at 4 cycles a word, and the two heartbeat
words at 1 cycle each, a frame takes at most::

    31 x 2 x 4 + 2 x 1 = 250 cycles

A frame is 64 link words. With the far end's ``rx_clk`` 100 ppm fast and the
local ``core_clk`` 100 ppm slow, it arrives every::

    64 x 4 ns x (1 - 200 ppm) = 255.95 ns = 255.95 cycles or more

which leaves 5.95 cycles a frame. Within the data slots the reader takes one
entry every 4 ns while the writer adds one every 3.9992 ns, so the reader
falls behind by at most 0.05 ns over a frame and catches up at each
heartbeat. The depth is set by the entries that are in flight between the
two sides, given in the following table.

==============================================================  ========
Entries held                                                    Entries
==============================================================  ========
entry written and its Gray write pointer being registered       1
write pointer through two ``core_clk`` flops, reader's view     1
entry being read out, 4 cycles of 64 bits                       1
read pointer through two ``rx_clk`` flops and phase, writer     3
total seen as full by the writer at worst                       6
==============================================================  ========

Eight entries of 256 bits leave two spare. A full FIFO drops the word, which
can only happen with a broken clock.

3.5 Deadline
------------

The deadline is::

    deadline = (max - min filtered latency) + FILL_LIMIT x 256/31 ns + DEADLINE_MARGIN

A cell can wait in a sending queue at its fill limit while no heartbeat sees
the wait. The queue drains at 31 cells per 256 ns frame, so 8 cells take
``8 x 256/31 = 66 ns``. The product is computed as ``FILL_LIMIT x 1057 / 128``
(8.258 ns a cell, rounded down), and the sum saturates at 65,535 ns. Without
the fill-limit term, cells waiting in a full queue would be skipped and then
dropped as late (design review, row R5). All FIAs of one fabric must use the
same ``FILL_LIMIT``, since the receiver computes the term for the sender's
queue.

The margin covers the delays that no heartbeat sees and the filter's lag, as
given in the following table (plan estimate). The default of 64 ns is the
reset value of ``DEADLINE_MARGIN``.

==========================================================  ======
Delay not seen by the filtered latency                      ns
==========================================================  ======
two transmit cell buffers in the sending partition          16.5
the heartbeat slot ahead of a cell                          8.3
receive FIFO synchronizer phase                             4
filter lag and plane jitter                                 35
total, the default ``DEADLINE_MARGIN``                      64
==========================================================  ======

With equal plane latencies the default deadline is about 130 ns.

3.6 Spray decision
------------------

The spray decision, weight compare and pick of four, takes one ``core_clk``
cycle. Each plane's current value is kept with its weight already added, so
the pick needs no adder. It is six signed 8-bit compares in parallel, masked
by the registered eligibility, and a four-input AND for each plane. The
update (add the weight, subtract the total from the winner) is made in the
next cycle, which is free because picks are at least two cycles apart. The
pick is about 10 levels of logic, against a budget of about 25 levels in 940
ps at the slow corner (plan estimate).

A plane written in the previous cycle is compared against ``FILL_LIMIT`` one
cell short, because its queue has not yet counted that cell.

3.7 Receive write bound and staging
-----------------------------------

Word w of a cell is registered at the top's boundary on edge w+1, so quarter
q is complete on edge 2q+2. A granted quarter moves from its staging slot
into the write register of its SRAM, and the SRAM writes it on the next edge.
The following table gives the edges for the last quarter.

======  ===================================================================
Edge    Event
======  ===================================================================
8       word 7 registered at the top's boundary, quarter 3 complete
9       quarter 3 granted at once and moved into the write register
10      SRAM written
12      quarter 3 granted after the longest wait of 3 cycles
13      SRAM written, the fifth edge after edge 8
======  ===================================================================

The last quarter therefore reaches its SRAM within 5 cycles of the last
word's arrival at the top's boundary, which meets the bound of 5.

Staging is sized from the same timing. Quarter q leaves its slot on edge
2q+6 at the latest. With three slots, quarter q+3 (which may belong to the
next cell) first needs slot q mod 3 when its first word is registered on
edge 2q+7, one edge after the latest move out of it. With two slots, quarter
q+2 would need the slot on edge 2q+5, before the move on edge 2q+6. Four
planes receiving cells in step for one bank then lose a word on the plane
served last, and since the CRC was checked in the partition, the damaged cell
would be released as good (design review, row S1). The staging is::

    3 slots x 128 bits x 4 planes = 1,536 flops

3.8 Release buffers
-------------------

Release must reach one cell per ``host_clk`` cycle, four cells every 8
cycles. The hardest case is four planes in step that all deliver cells for
bank 0. In each 8-cycle period, writes then keep SRAMs 0 to 3 busy in cycles
0-3, 2-5, 4-7 and 6-9. Each SRAM has 4 free cycles in 8, enough for 4 quarter
reads, but the free cycles are staggered. One cell's reads take from cycle 4
(quarter 0) to cycle 10 (quarter 3), 7 cycles. One buffer would release 250
Mcell/s at best against the 468.75 required. Even ordinary traffic, in which
each SRAM is written in about 23% of cycles, blocks a quarter in both cycles
of a ``host_clk`` period about 5% of the time, so about one cell in five
would miss its period with a single buffer (design review, row S6).

With four buffers and read-ahead, four cells are read at once, and no free
cycle of an SRAM goes unused while a quarter waits for it::

    4 buffers / 8 cycles = 500 Mcell/s  against 484.375 arriving at most
    4 x 512 bits         = 2,048 flops

Three buffers would give 375 Mcell/s in the aligned case. The same count
follows from occupancy: in the aligned case a buffer is held about 8 cycles
from its pick to its hand-over to egress, and a pick is due every 2 cycles,
so 4 buffers are busy at once. Each SRAM takes at most four writes in 8
cycles, and reads of one quarter go in buffer order, so a buffer finishes
its four reads within 16 cycles.

A unit test of ``fia_reseq`` with four planes in step on one bank released
587 cells with every gap between releases exactly 2 cycles. The ``aligned``
testbench run passes with ingress 96.96% and egress 96.72%.

3.9 Heartbeat to weights
------------------------

The tracker's first stage registers ``hb_latency`` at the top's boundary,
together with its distance from the average. The following table gives the
pipeline from that edge.

======  ===================================================================
Edge    Event
======  ===================================================================
0       sample and its distance from the average registered at the boundary
1       average moved by the shifted distance
2       minimum and maximum of each pair of planes
3       minimum and maximum over the planes
4       each plane's distance from the fastest, and the spread
5       weights and deadline registered
6       weights taken by the spray, or on edge 7 if a spray update is due
======  ===================================================================

The spray takes new weights only in a cycle with no update pending, so that
the pick, the total and the update see the same weights. Picks are at least
two cycles apart, so this adds one cycle at most. New weights are in use 6 or
7 cycles after the heartbeat reaches the top, which meets the bound of 7.

3.10 Sequence and count widths
------------------------------

Sequence numbers are 9 bits and release counts are 8 bits, in headers and
messages alike. A stale count whose difference from the last accepted one
exceeds the outstanding count is rejected. Modulo 256 the stale difference is
256 less the progress made since the stale count was sent. With the
progress below 240 the difference is above 16 and the count is always
rejected::

    240 counts / 484.375 Mcell/s = 495 ns

So a count may arrive at most about 490 ns after a later count of the same
pair, and a data cell at most ``(512 - 33) / 468.75 Mcell/s = 1,022 ns``
after a later cell, where 33 is two windows and one cell, as in the message
model. The sending FIA adds up to 91 ns to the spread between
planes (66 ns of queue at the default fill limit, 16.5 ns of transmit
buffers, 8.3 ns of heartbeat slot). The fabric must keep its own spread in
delivery time between planes below about 400 ns (plan estimate). A higher
fill limit eats into the same 490 ns at 8.26 ns a cell. With no spread in
the fabric, ``(490 - 16.5 - 8.3) / 8.26 = 56.3``, which sets 56 as the top
of the range of ``FILL_LIMIT`` (interface specification, section 6.1).
With 5-bit counts (modulo 32), a count delayed about 100 ns behind the newer
ones, 66 ns of it in a queue at its fill limit, would have shown a
difference of 16 within the 16 outstanding and been taken as 16 false
credits (design review, row S5).

The restart waits of section 2.9 rest on the plane transit bound, the
longest time a copy of a cell, count or message can spend between leaving an
FIA's plane queue and arriving at the peer's top. The specification takes it
as 1,024 ns: up to 66 ns in a queue at the default fill limit, 17 ns in the
partition and up to about 940 ns in the fabric (plan estimate). The waits
are counted from a free-running timer: the drain in phases of 512 cycles, so
it is a range of one phase, and the hold in half phases of 256 cycles, so it
is a range of 256 cycles, as given in the following table.

=================================  ==============  ====================================
Wait                               Cycles          Covers
=================================  ==============  ====================================
listen after ``rst_n``             2,048           two transits
drain before the acknowledge       1,024 to 1,536  one transit
hold after the spray took the      513 to 768,     the spread between planes, at most
first acknowledge                  and until the   about 490 ns as derived above
                                   confirm has
                                   arrived
=================================  ==============  ====================================

Each cell of ``FILL_LIMIT`` above the default takes 8.26 ns from the
fabric's share of the transit bound. The restart number does not rest on
these waits but on the time bus running on through the FIA's reset.

3.11 Registers and scan
-----------------------

The register count sets the scan chains. The following table tallies the
registers named in sections 2.1 to 2.10 at NUM_SOURCES = 32 (plan
estimate).

============================================================  =======  =========
Registers                                                     Level    Flops
============================================================  =======  =========
receive FIFO, 8 x 256, and ``rx_clk`` input register          plane    2,320
transmit cell buffers, 2 x 512                                plane    1,024
gearbox, output register and framing                          plane    600
receive cell hold and checks                                  plane    700
registers, counters, configuration bus                        plane    250
total, one partition                                          plane    about 4,900
host input buffer and core-side cell register                 top      1,540
destination tables, 32 entries                                top      800
plane queue control and word bypass                           top      400
receive input registers, staging, cell contexts               top      2,000
window, timers and release counts at NUM_SOURCES = 32         top      1,700
release buffers                                               top      2,050
pair-state tables, restart state, gathering                   top      2,150
tracker, spray, clocking pipelines                            top      500
egress, control, counters                                     top      1,250
total, top at NUM_SOURCES = 32                                top      about 12,400
============================================================  =======  =========

The first synthesis and scan insertion replace these figures, as given in
the following table. The partition has about 1,600 flops more than its
tally. The ports allow 4 chains a partition and 8 at the top, which sets
the length of a chain (section 9).

=========  ======================  ===========  ======  ===============
Level      Synthesis               Scan flops   Chains  Flops a chain
=========  ======================  ===========  ======  ===============
partition  6,509 flops, 57 gates   6,501        4       1,626
top        12,966 flops and gates  12,945       8       1,619
=========  ======================  ===========  ======  ===============

4 Resets
========

4.1 Reset domains
-----------------

Each domain has its own reset synchronizer, which asserts asynchronously and
releases on its own clock. Only the synchronizers use an asynchronous reset.
All other flops have a synchronous reset from their domain's synchronizer,
or none. No port accepts a transfer while the logic behind it is in reset.
``host_in_ready``, ``host_out_valid`` and ``host_credit_valid`` fall within
the cycle in which ``rst_n`` falls, since ``host_clk`` stops in reset. The port
behaviour of each reset is given in the interface specification, section 7.
The following table gives what each reset does inside.

======================  =====================================================================
Reset                   Effect
======================  =====================================================================
``rst_n``               all domains. ``core_clk`` logic releases two cycles after ``rst_n``
                        rises. ``host_clk`` and ``link_clk`` logic stays in reset until the
                        first ``sync_in`` pulse after the release has aligned the dividers,
                        and releases two divided cycles later.
``serdesN_rx_rst_n``    the ``rx_clk`` logic of plane N, the read side of its FIFO and the
                        receive checks. Both sides of the FIFO restart empty, the aligner
                        loses lock, and a cell not yet checked is dropped.
plane soft reset        the ``core_clk`` and ``link_clk`` datapath of partition N and plane
                        queue N, while ``PLANE_RESET`` bit N is set. The link divider, the
                        receive FIFO and the plane registers are not reset.
======================  =====================================================================

4.2 ``rst_n``
-------------

``rst_n`` clears all windows, tables, queues and counters. The core logic
starts once ``rst_n`` has been released, and takes the restart number at
once. The divided logic waits for ``sync_in``. The TM must pulse ``sync_in``
after every ``rst_n``, otherwise the host ports stay closed. Once they open,
a cell offered in the first ``host_clk`` cycle is accepted, and a control
cell can write ``SOURCE_ID`` at once. ``SOURCE_ID`` must be written within
2,048 cycles of the release, before the first requests leave. Data cells are
discarded with their credit returned until each destination has
acknowledged, which takes the listen period, the peer's drain and two plane
crossings (about 3.1 to 3.6 us plus the crossings). Received cells are
dropped as unknown until each source has acknowledged, and peers that were
not reset see a restart (section 2.9).

4.3 Receive reset
-----------------

``serdesN_rx_rst_n`` resets plane N's receive side alone. Both sides of the
FIFO have their own synchronizer of the same reset, and both pointers restart
at zero, so either side may leave reset first. The write side accepts the
first link word after its release. The aligner relocks at the third marker
after the release. A cell that had already passed its CRC check is still sent
to the top in full, so the top never sees a partial cell from this reset.
Cells lost while the plane was out of lock are skipped at the deadline at the
receiving FIA, and their credits return through the release counts.
Transmit, the queue and the other planes carry on.

4.4 Plane soft reset
--------------------

A write of 1 to ``PLANE_RESET`` bit N takes effect on the cycle after the
control cell's write. Queue N empties, and the cells in it, a cell partly
sent and a cell arriving during the reset are all counted in
``CELLS_FLUSHED``. The spray skips plane N. Partition N sends zero words and
forwards nothing to the top, and its transmit credit is held at 2. Its link
divider keeps running, so ``link_clk`` keeps its phase. Its registers stay
readable and its counters keep their values. A cell already on its way to
the top is finished.

The flushed cells had sequence numbers. Their destinations skip them at the
deadline, and the credits return through the release counts. With all
planes in soft reset, data cells are discarded and counted and control cells
are still answered, so the control cell that clears the bits can always enter
(design review, row R4).

When bit N is cleared, the first ingress cell accepted after it may go to
plane N. The partition starts a new frame at once, with a heartbeat in its
first slot, and the switch plane's receiver relocks at the third marker, so
cells sent in the first two frames can be lost. Their destinations skip them
at the deadline. To avoid this loss, the control software can clear
``PLANE_ENABLE`` bit N before ``PLANE_RESET`` bit N and set it again 1 us
later.

5 Errors
========

Errors never stop the flow of cells. Each is counted and handled as given in
the following table. The counters are in the interface specification,
section 6.

=================================  ====================================================  ======================
Error                              Handling                                              Counter
=================================  ====================================================  ======================
CRC error on a cell                dropped in the partition, skipped at the deadline     ``RX_CRC_ERRORS``
                                   by its destination, credits it carried come with
                                   the next count
CRC error on a heartbeat           no ``hb_valid``, the filter keeps its value           ``RX_CRC_ERRORS``
lock loss                          nothing forwarded until relock, the plane goes        ``LOCK_LOSSES``
                                   stale after 768 ns
late or duplicate cell             dropped at word 0 or at its last quarter              ``CELLS_LATE``
missing head                       skipped at the deadline                               ``CELLS_LOST``
unknown source                     dropped at word 0, from an untracked source or one    ``CELLS_UNKNOWN``
                                   that has not acknowledged this FIA's request
count above the outstanding        discarded, the last count is kept                     ``COUNTS_REJECTED``
other type at ingress              dropped, no credit returned                           ``BAD_TYPE``
ingress cell with no carrier       discarded, credit returned at once, when the peer     ``CELLS_DISCARDED``
                                   has not acknowledged or during the drain or hold
                                   toward it
ingress cell with no usable plane  discarded after numbering, credit returned once       ``CELLS_DISCARDED``
                                   the peer has skipped the number at its deadline
=================================  ====================================================  ======================

Tail loss, where the last cells of a burst are lost and no later cell
arrives, is found by the announced next sequence number (section 2.6.5). A
lost pair-state message is made good by the next message, because counts are
absolute and the rotation visits all peers.

6 Modes
=======

The design has two modes, functional (``func``) and scan shift
(``shift``). In ``shift``, ``test_mode`` is high and selects ``core_clk`` at
each clock mux (the host divider, each partition's link divider and each
receive clock), so all flops shift on ``core_clk`` at 100 MHz. Reset
synchronizers pass ``rst_n`` straight through while ``test_mode`` is high.
``scan_en`` drives the test enable of the clock gates, so gated clocks
run during shift. ``test_mode`` is static. A change of mode is followed by
``rst_n`` and ``sync_in`` before functional traffic, and a change in
mid-traffic is not supported. In ``func``, ``test_mode`` and ``scan_en`` are
held low and ``scan_out`` is driven low.

7 Clocking
==========

7.1 Clocks
----------

The clocks are given in the following table. The SDC names are fixed because
the sign-off limits name them.

==========================  ================================================  ===========  =====================
SDC name                    Source                                            Period, ns   Relation
==========================  ================================================  ===========  =====================
``core_clk``                port ``core_clk``                                 1.000        master
``host_clk``                divide-by-2 flop at the top, on its mux output    2.000        ``core_clk`` / 2
``link_clk``                divide-by-4 counter in each partition, on its     4.000        ``core_clk`` / 4
                            mux output
``serdesN_tx_clk``          ``link_clk`` of plane N forwarded, on the output  4.000        ``core_clk`` / 4
                            port (``serdes_tx_clk`` in the partition)
``rx_clk0`` to ``rx_clk3``  port ``serdesN_rx_clk`` (``rx_clk`` in the        3.9996       asynchronous to all
                            partition)
==========================  ================================================  ===========  =====================

The receive clocks are defined at 250 MHz + 100 ppm, their fastest. In
``shift`` all clocks are ``core_clk`` at 10.000 ns.

7.2 Dividers and ``sync_in``
----------------------------

Each divider runs from ``core_clk`` and feeds a clock mux, which selects
``core_clk`` in ``shift``. ``sync_in`` is registered at the top and reaches
the host divider and the four link dividers through pipelines of equal depth.
Let edge 0 be the ``core_clk`` edge on which the top's input register first
holds the pulse. The host divider takes its aligned phase on edge 3, and
``host_clk`` rises on edge 5 and every second edge after. A host divider
that is out of phase holds its high phase for one more cycle. The TM's
divider must be aligned by the same rule.

Each partition registers the pulse once more, so its reference phase is
also set on edge 3, and an aligned link clock rises on edge 5 and every
fourth edge after. A link divider that is out of phase holds its count only
at the next frame boundary (frame position 7, after the heartbeat's marker
word has left), within 256 cycles of the pulse. At that point no cell buffer
is being read. A hold in the middle of a slot would stop the reads of a
buffer that the partition has already freed (section 2.4), while the top
goes on writing the next cell into it one word a cycle, so a write could
overtake the read. Holding at the boundary also keeps frames whole and every
heartbeat stamp at its fixed offset. All four partitions see the pulse on the
same edge and run their frames in step, so they realign on the same edge.
The ``tx_latency`` run measured realignments after 93 and 117 cycles.

A divider is only ever stretched, by up to 3 ``core_clk`` cycles for
``sync_in`` pulses at least 512 cycles apart (interface specification,
section 7.1), never shortened. A pulse in mid-traffic realigns the dividers
without loss, since a stretched cycle only delays transfers.

7.3 Crossings
-------------

Clock domains meet as given in the following table. Each path between
``core_clk`` and a divided clock is timed at 1.000 ns, the faster clock's
period. A multicycle exception is allowed only where a documented enable
holds the data, and it is given here with the enable and a bench assertion.
The top uses one: each partition launches ``serdesN_tx_data`` on
``link_clk``, whose rise comes on every fourth ``core_clk`` edge and leaves
as ``serdesN_tx_clk``, while the partition's view gives those ports as arcs
from ``core_clk``. The top's SDC therefore times ``core_clk`` to
``serdesN_tx_clk`` over four periods for setup and keeps the launching edge
for hold. The bench asserts that ``serdesN_tx_data`` changes only in a
cycle where ``serdesN_tx_clk`` rises, or as ``rst_n`` falls, which holds the
port at zero through an asynchronous path that the multicycle path does not
cover. The ``core_clk`` side never
writes an egress entry on a ``core_clk`` edge that is also a ``host_clk``
edge, so the host side never samples an entry in the cycle it is written.

=================================  ==================================  =============================================
Crossing                           Scheme                              Timing
=================================  ==================================  =============================================
``host_clk`` to ``core_clk``       synchronous, 512-bit host cell      single cycle, 1.000 ns, propagated clocks
``core_clk`` to ``host_clk``       synchronous, released cell,         single cycle, 1.000 ns
                                   credits, control answers
``core_clk`` to ``link_clk``       synchronous, 256-bit transmit word  single cycle, 1.000 ns
``rx_clk`` to ``core_clk``         asynchronous FIFO, Gray pointers    ``set_max_delay`` 1.000 ns on the write
                                   through two-flop synchronizers      pointer and on FIFO entry data, hold cut
``core_clk`` to ``rx_clk``         read pointer of the FIFO            ``set_max_delay`` 3.9996 ns, hold cut
``rst_n``, ``serdesN_rx_rst_n``    asynchronous assert, synchronous    ``set_max_delay`` of one destination
                                   release in each domain              period to the synchronizer, hold cut
=================================  ==================================  =============================================

FIFO entry data is read only after the write pointer has passed two
``core_clk`` flops, so a limit of one ``core_clk`` period on the data keeps
it settled before it is used.

7.4 Insertion and skew
----------------------

Skew between domains counts where their registers exchange data. The
requirements allow 80 ps of skew within a domain and 100 ps through the
hierarchy, including ``core_clk`` against each divided clock where they
meet. Insertion is counted from the ``core_clk`` port of the top, and every
figure in this section is at the slow corner, with late arrivals and
placement estimates, unless stated otherwise.

The top's ``core_clk`` is distributed by a scripted trunk of BUFx16f and
BUFx24 cells (SLVT) on M6 and M7 with a rule of double width and double
spacing, estimated before routing with the resistance of double-width M7:

- a first buffer beside the ``core_clk`` pin, whose net reaches the centre
  buffer, the partition branch and a small buffer that clocks the host
  divider;
- a centre buffer in the middle of the band, at the head of the band's
  H-tree;
- the partition branch: a descent buffer beside the centre buffer, one
  above the middle of the four partition clock pins, one above each pair,
  whose net runs along the gap between the partitions and the band, and
  one beside each pin;
- the band's H-tree: halves and quarters down to 8 leaves, four columns
  by two rows, each in the middle of its eighth of the band.

Every leaf of the H-tree has the same path, so the leaves land together by
construction, and so do the four partition pins. Below each band leaf the
tree builder builds only the local tree of that region, and below the host
mux the host tree. Clock gates stand beside their registers. Each gate's own
tree is built first, the gate then joins a feed buffer of its region at the
point of a delay chain that lands its registers with the ungated ones, and
the ungated tree of each region is held back by the same chain. Each SRAM
clock pin has a buffer of its own beside it, on the nearest band leaf's
net ahead of the delay chain, so that it lands about 95 ps before the
registers. The host divider, its inverter and mux stand beside the
``core_clk`` pin and are fixed before any tree is built. The host mux's
test input is fed from the first trunk buffer's net through a short chain
of small buffers that matches the divided clock's arrival at the mux, so
that in ``shift`` the host registers land with the others.

The partition's own distribution follows the same rules. Its root buffer
stands beside its clock pin and is fixed there, the link divider's count
flops are clocked from that root buffer, the count flop drives its mux
through one inverter, and the mux drives one root buffer beside it. Flop,
inverter, mux and root buffers are fixed before the tree builder runs, so
the mux is not moved. Clock cells are SLVT at both levels, and a gate of
more than 128 registers in the partition (64 at the top) is split into
copies with the same enables, one beside each part of its registers.

The segment budgets are given in the following table. The farthest
partition pin lies 378 um of wire from the port. With BUFx16f and BUFx24
stages on double-width M7 no trunk reaches it in much less than 165 ps, and
the partition's inner insertion then sets how late its registers land. The
top's registers are held back to meet them, up to their own limit.

===================================  ==========  ===============================================
Segment                              Budget, ps  Basis
===================================  ==========  ===============================================
port to trunk's first buffer output  30          BUFx24 beside the pin
port to host divider clock pin       50          a BUFx4 on the first buffer's net
port to partition pins               165         first, descent, partition, pair and pin
                                                 buffers over 378 um, all four equal
partition pin to partition           250         root buffer, delay chain, feeds, gates and
registers (``core_clk``)                         local trees; set by the slowest gated tree
partition pin to ``link_clk``        250         root buffer, count flop, inverter, mux, root
registers                                        buffer and two tree levels
port to band leaves                  185         first, centre, half, quarter, column and
                                                 leaf buffers
port to top registers                325         leaf, root, delay chain, feeds, gates and
                                                 local trees, held back to 315 at least
port to host registers               325         divided path of about 110 ps and the host
                                                 tree, held back with ``core_clk``
SRAM clock pins                      230         a buffer on a band leaf, about 95 ps
                                                 ahead of their registers
===================================  ==========  ===============================================

The partition's inner insertion of 250 ps is its tree stage's figure on
placement estimates. Its routed view gives about 160 ps (design review,
row D5), so its registers land near 165 + 160 = 325 ps. The top's
registers are held back to 315 ps at least, and the latest gated tree
sets them near 320 ps, so that both levels land within the skew budget
and the top's latest register stays below its limit of 350 ps. Delays
shrink to about 0.8 of their slow-corner value at the typical corner and
0.65 at the fast one, so the skews shrink with them. The SRAM clock pins
are about 95 ps early at the slow corner so that they stay about 60 ps
early at the fast one, where the SRAMs' 50 ps of hold and 8 ps of
uncertainty bind.

The measured figures at the tree stage are given in the following table
(the partition from run ``plane-route-7``, the top from run
``top-trunk-9``, both at the slow corner on placement estimates).

======================================  ===========  ==============================================
Figure                                  Measured     Note
======================================  ===========  ==============================================
partition pins                          163.5-163.9  four pins within 0.4 ps
band leaves                             180-189      run ``top-trunk-2``
top ``core_clk`` registers              318 mean     10% at 310 or less, 90% at 328 or less, latest
                                                     337, against 350
top ``host_clk`` registers              320 mean     311 to 339
SRAM clock pins                         222-237      96 ps ahead of the registers on average
partition ``core_clk`` registers        244 mean     below the partition pin
partition ``link_clk`` registers        231 mean     below the partition pin
partition ``rx_clk`` registers          224 mean     below ``serdes_rx_clk``
======================================  ===========  ==============================================

On global routes (run ``top-grt-7``) the partition pins arrive at 181 ps and
the top's ``core_clk`` registers at 357 ps on average, 441 ps at the
latest, because the balance's estimate takes double-width M7 for every
clock net while the local trees route on thinner layers. The top's
insertion limit is therefore not met on routes. Balancing on routed clock
nets instead of estimates is the open fix. Of the latest registers, those
behind clock-gate copies that the tree builder leaves on a distant feed,
and behind ``host_clk``'s feeds on one long chain net, now get feeds and
buffers of their own after the gated trees; on global routes the gated
``host_clk`` registers then average 359 ps, 406 ps at the latest, and the
``core_clk`` registers 355 ps at the median (run ``top-grt-10``).

The SRAM model needs 50 ps of hold, which the early clock is to cover
without a hold buffer on the 3,216 SRAM inputs (design review, rows R12
and D1). The write path loses the same 95 ps and keeps about 765 ps. The
218 ps access time leaves the read path about 750 ps. Both SRAM figures come from a
typical-only SRAM model and are estimates.

``rx_clk`` has no insertion target. The top brings ``serdesN_rx_clk`` and
the receive data straight from its die pins, the data as early as the
clock's edge there, so the partition times ``serdes_rx_data`` from its clock
pin and pads the data inside, near its pins, to meet the receive
registers' hold.

7.5 Port budgets
----------------

The top's port budgets are given in the following table. An external delay
is the neighbor's share of the period, and the rest is the design's.

======================================  ====================  ==========  ============  ============
Ports                                   Clock                 Period, ns  External, ns  Internal, ns
======================================  ====================  ==========  ============  ============
``host_*``                              ``host_clk``          2.000       0.800         1.200
``serdesN_tx_data``                     ``serdesN_tx_clk``    4.000       2.000         2.000
``serdesN_rx_data``                     ``rx_clkN``           3.9996      2.000         1.9996
``time_in``, ``sync_in``                ``core_clk``          1.000       0.450         0.550
``scan_in``, ``scan_en`` (``shift``)    ``core_clk``          10.000      4.000         6.000
``scan_out`` (``shift``)                ``core_clk``          10.000      4.000         6.000
======================================  ====================  ==========  ============  ============

``rst_n`` and ``serdesN_rx_rst_n`` are asynchronous and ``test_mode`` is
static. The partition's ``core_clk`` ports are all registered inside it, and
the partition's budgets give the top 60% of the period, as given in the
following table (plan estimate).

===================================  ===========  ===========================================
Path                                 Budget, ps   Spent on
===================================  ===========  ===========================================
top register to partition pin        600          clock-to-output, up to 250 um of buffered
                                                  wire, 30 ps uncertainty
partition pin to partition register  400          input wire and buffer, setup, 30 ps
                                                  uncertainty
partition register to partition pin  400          clock-to-output, output wire
partition pin to top register        600          wire to the staging or tracker, setup,
                                                  30 ps uncertainty
===================================  ===========  ===========================================

Both levels' registers are meant to land together near 320 ps (section
7.4), so the budgets need no correction for insertion. The longest top-side paths are the receive ports of planes 0
and 3, which cross about 250 um to the resequencing banks. The partition's
SerDes ports keep the top's 2.000 ns budgets, since the top adds only the
straight wire to the die edge.

7.6 Transmit latency
--------------------

The latency from time stamp to SerDes port must be identical in all four
placements. The partition is one netlist, ``time_in`` and ``sync_in`` reach
all partitions through pipelines of equal depth, and all link dividers
align on the same edge. The top's wire from each partition's SerDes pins to
the die's pins is the same straight vertical run. The latency is therefore
the same number of ``core_clk`` cycles in all four planes, and differs only by
the ``core_clk`` skew between partition pins. The ``tx_latency`` run
measured 3 ns from stamp to SerDes port on every plane in RTL simulation.
The skew between partition pins is measured in the first full pass, which
has not been run.

7.7 Timing targets
------------------

The timing targets are given in the following table.

=================================  ============================================
Target                             Value
=================================  ============================================
setup corner                       SS, 0.63 V, 100 C, 5% OCV
hold corners                       SS and FF, 5% OCV
setup uncertainty                  30 ps
hold uncertainty                   8 ps
SLVT cells                         at most 32% of cells
=================================  ============================================

8 Floorplan and power
=====================

8.1 Partition
-------------

The plan sized the partition at 88 x 64 um for 21,000 cells with about 4,500
scan flops at 62% utilization. The first synthesis and placement superseded
it, and the first full pass sized it again from its routed figures.
Utilization is standard-cell area over the core area outside macros and
halos::

    cells at synthesis    21,874 cells, 6,509 flops        = 3,432 um2
    routed, first pass    clock trees, 5,375 hold buffers  = 4,562 um2
    core at 62%           4,562 / 0.62                     = 7,358 um2
    core                  100.008 x 73.71 um (1,852 sites  = 7,371.6 um2
                          by 273 rows)
    die                   core + 1.08 um a side            = 102.168 x 75.87 um

The first outline, a 96.12 x 70.74 um core, was aimed 2.7 points below 62%
to leave room for the clock tree and hold repair. The first pass's hold
repair took 7.7 points of it, and the routed partition stood at 67.5%
(run *First full pass*). Placed, the partition now fills 54.8% of the core,
and the floorplan check holds the placed partition between 54% and 62%.

8.2 Die
-------

The die is 441.288 x 259.47 um (1.70:1), derived from the row of
partitions, the macros above them and the top's logic. The core is inset
4.32 um on every side::

    width   4.32 + 4 x 102.168 + 3 x 7.992 + 4.32          = 441.288 um
    height  4.32 + 4.32 + 75.87 + 8 + 97.6 + 65.04 + 4.32  = 259.47 um

The first outline was 426.6 x 213.3 um (2.0:1), with 26.16 um of band above
the SRAMs. At that height the top's cells after hold repair filled about
69% of the 25,400 um2 that partitions, macros and halos leave, and global
routing ended with an overflow of 153,940 around the resequencing banks
(run *Top routing*). The band above the SRAMs was then raised by 43.2 um,
two pitches of the M8 and M9 straps, which gives the top about 43,000 um2 of
free core and puts its placed cells at about 50% of it. The outline departs
from the roughly 2:1 of the plan because the top holds four times its
planned cell count. The top of the first full pass (426.6 x 256.5 um) was
built around the first partition outline.

The partitions stand 7.992 um apart, a pitch of 110.16 um (255 times
0.432 um), which keeps every copy on the site grid and on the M5 tracks of
its pins.
In height, a 4.32 um strip of rows for the SerDes port buffers lies below
the partitions, 8 um separates the partitions from the band above, 97.6 um
is a queue stack of two SRAMs with its halos, and 65.04 um remains on the
north edge for the host links, the ingress and egress pipelines and the
logic that spreads out of the resequencing channels.

The four partitions sit in a row on the south edge, their SerDes pins on
their south edges directly above the die's SerDes pins. The top's band above
them holds the resequencing banks in the centre, where the four receive
ports converge, and the plane queues on the flanks, planes 0 and 1 on the
west and 2 and 3 on the east. The placement is given in the following table
(lower-left corners in um, SRAM y rounded up to the M4 pitch). Each SRAM has
its pins on one long edge, west in R0.

=====================================  ===============  =====================  ============  ===========
Object                                 Size, um         Lower left, um         Orientation   Pins face
=====================================  ===============  =====================  ============  ===========
``u_plane0`` to ``u_plane3``           102.168 x 75.87  (4.32 + 110.16N,       R0            north, south
                                                        8.64)
plane 0 queue, low then high           33.25 x 46.8     (6.32, 94.512)         MY            east
plane 1 queue                          33.25 x 46.8     (53.57, 94.512)        R0            west
plane 2 queue                          33.25 x 46.8     (354.468, 94.512)      MY            east
plane 3 queue                          33.25 x 46.8     (401.718, 94.512)      R0            west
bank SRAM pair k, k = 0 to 3           16.72 x 84 each  (120.764 + 51.44k,     MY then R0    the channel
                                                        131.856)                             between them
=====================================  ===============  =====================  ============  ===========

The high SRAM of each queue stands on the low one. The two queues of a flank
face each other across a 14 um channel, which holds their control. The bank
SRAMs are paired by quarter, so pair k holds quarter k of bank 0 on the
west and quarter k of bank 1 on the east. A quarter's write data go to the
same quarter of both banks, and its read data are selected between them,
so both buses of a quarter end at one channel. Pairs in instance-name order
(pairs 0 and 1 for bank 0, 2 and 3 for bank 1) put a quarter's two SRAMs
102.88 um apart. Placed, the pairing by quarter shortened the write
buses by 25% and the read wires from the SRAMs to their loads by 86% in
total, and the longest read wire from 128.3 to 10.9 um (run record *Top
floorplan, bumps and port buffers*). The two SRAMs of a pair face each
other across a 12 um channel, and pairs stand 6 um apart, centred on the
die. SRAMs have a 2 um halo.

About 43,400 um2 of the top's core lies outside partitions, macros and
halos. The plan's 9,375 um2 of top cells would have filled about 34% of the
first outline's 27,800 um2, so that outline was set by the partitions and
the macros. The top as synthesized, with 13,407 flops against 6,000
planned, sets the height instead.

Every switching top port reaches logic through a buffer. The SerDes ports
run from the die's south edge straight to the partition pins above them, so
their buffers stand in a strip of rows between the die edge and the
partitions. The strip is sized from its buffers, one for each of the 2,060
SerDes ports (per plane 256 transmit and 256 receive bits, the forwarded
clock, the receive clock and the receive reset), filling a quarter of the
rows::

    inputs    4 x 258 BUFx2, 0.0729 um2 each              =  75.2 um2
    outputs   4 x 257 BUFx4, 0.1021 um2 each              = 104.9 um2
    rows      180.2 um2 / 0.25 / 432.648 um               =  1.67 um, 7 rows
    strip     7 x 0.27 um + 2 um partition halo           =  3.89 um, 4.32 um

The strip is rounded up to a multiple of 2.16 um (8 rows and 45 M4
pitches), so the partitions stay on the row grid and the SRAMs above them
on the M4 grid. Tap insertion cuts the rows within the partitions' halo,
which leaves 8 rows (934 um2) across the core. The port buffers fill 19% of
them, and the rest is kept for the hold cells that the receive data need at
the fast corner. Placement keeps out of the strip, and the buffers go in
after it, each legalized near its pin. No buffer stands under a partition.
The host, time, sync, test and scan ports are buffered just inside their
pins on the north edge. The buffers are not fixed, since repair may resize
them, and later legalization moves them only as far as their new size
needs.
``core_clk`` is left to the clock tree stage, which roots its tree on the
port's net and puts the tree's root buffer at the port.

8.3 Pins
--------

The pin sides are given in the following table. All signal pins are on
M5, and the supply pins are the M9 bump pins of section 8.5.

===================  ======================================================================
Edge                 Ports
===================  ======================================================================
die south            ``serdesN_*``, straight below partition N's pins
die north            ``host_*``, ``core_clk``, ``rst_n``, ``time_in``, ``sync_in``,
                     ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
partition south      SerDes pins
partition north      core-side, configuration, test and clock pins
===================  ======================================================================

Each partition has 515 SerDes pins on its 98.28 um south edge and about 290
other pins on its north edge, which fit on M5 at a pitch of 0.048 um with
room to spread.

8.4 Routing layers
------------------

Partitions route signals on M1 to M5 and bring ``VDD`` and ``VSS`` out on M6
straps. The top routes signals up to M7, also over the SRAMs above their M4
pins, and carries power on an M8 and M9 mesh. The channels between
partitions are 7.992 um, within the 10 um allowed.

8.5 Power grid and IR drop
--------------------------

The M8 and M9 mesh is fed from bump points over the whole die. It reaches the
partitions' M6 straps through the M7 straps over them, and the SRAMs' M4 power
pins through M5 straps of each SRAM's own. The static IR-drop limit of 3% a
rail is shared between the levels because their drops add: 2% at the top and
1% inside a partition, which is 14 mV and 7 mV at 0.7 V. The analysis assumes
3 mW for each 64x256 SRAM and 4 mW for each 256x128 SRAM, 56 mW for the 16
SRAMs. The standard cells' power is taken from the workload run's activity
once it exists.

The package feeds each rail through a regular array of bumps over the whole
die, with VDD and VSS alternating along rows and columns. Each bump is an M9
pin of 2.0 x 10.8 um, the width of an M9 strap by the footprint of a bump's
landing, centred where an M9 strap crosses an M8 strap of the same net, so
that current enters both mesh layers at once. The bump pitch is 43.2 um, six
strap pitches, which gives 60 bumps, 30 a rail, in 10 columns and 6 rows,
each carrying 7.5 mA. The workload power of the last sign-off run, 157.6 mW,
already holds the SRAMs' 56 mW and the partitions' 26.5 mW (6.63 mW each from
the partition's own run), so nothing is added to it.

The grid is given in the following table. Width and pitch are those of one
net's straps, and the VDD and VSS straps of a layer stand side by side.

=======  ==============  ==========  ==========  ===============  ==============================
Layer    Direction       Width, um   Pitch, um   Tracks taken     Connects to
=======  ==============  ==========  ==========  ===============  ==============================
M1, M2   rails           0.018       0.54        none             M5 by stacked vias
M5       north-south     0.216       5.4         14 of 113, 12%   rails, M6
M5       over each SRAM  0.12        5.4         10 of 113, 8.9%  SRAM M4 pins, M6
M6       east-west       0.288       10.8        14 of 169, 8.3%  M7, cut pitch 0.078 um
M7       north-south     0.544       21.6        22 of 338, 6.5%  partition M6 pins, M8
M8       east-west       2.0         7.2         power only       M9, cut pitch 0.114 um
M9       north-south     2.0         7.2         power only       bump pins
=======  ==============  ==========  ==========  ===============  ==============================

A strap takes the tracks that it covers and those within the 0.072 um that
wide wires need on M5 to M7. The clock trunk's double-width, double-spacing
wires and the signal routes keep 91.7% of M6 and 93.5% of M7. M8 and M9
straps of 1 um or wider need 1 um to the next strap. The SRAMs' straps stand
1 um inside each outline, so that no supply wire lies over the signal pins on
one long edge. The grid stage stops if a supply wire lies over a macro signal
pin, on the pin's layer or the one above it.

Each strap collects the current of the area between it and the next strap of
its net and carries it to the straps above, which cross it every L. A strap
of r ohm/um that carries J p per um, fed at both ends, drops J p r L\ :sup:`2`
/ 8. The standard cells draw J = 2.47 uA/um\ :sup:`2` where they stand
(75.1 mW at 0.7 V over the 43,400 um\ :sup:`2` of the top's free core). The
mesh is taken as a sheet around each bump, with the die's 1.97 uA/um\ :sup:`2`
(225 mA over 114,500 um\ :sup:`2`). A bump of equivalent radius r\ :sub:`0`
feeds a disc of radius R = p (2 / pi)\ :sup:`1/2`, whose edge lies
(J R\ :sub:`s` / 2) (R\ :sup:`2` ln(R / r\ :sub:`0`) - R\ :sup:`2` / 2)
below it::

    rails     M1 and M2, 27.9 ohm/um, J x 0.54 um, L = 5.4 um     0.14 mV
    M5        0.216 um, 2.14 ohm/um, J x 5.4 um, L = 10.8 um      0.42 mV
    M6        0.288 um, 1.32 ohm/um, J x 10.8 um, L = 21.6 um     2.05 mV
    M7        0.544 um, 0.74 ohm/um, J x 21.6 um, L = 7.2 um      0.26 mV
    M9        0.356 ohm/sq x 7.2 / 2.0 = 1.28 ohm/sq, north-south
    M8        0.336 ohm/sq x 7.2 / 2.0 = 1.21 ohm/sq, east-west
    sheet     with M5 to M7: 1.08 and 1.11 ohm/sq              Rs = 1.10 ohm/sq
    bump      r0 = (2.0 + 10.8) / 4 = 3.2 um, R = 34.5 um         2.41 mV
    total                                                        5.3 mV

The first grid, with M8 and M9 straps of 1.6 um every 43.2 um and M5 straps of
0.12 um every 10.8 um, gives 25.3 mV by the same model, most of it in the
mesh (12.0 mV at Rs = 5.39 ohm/sq) and in M7 straps fed only every 43.2 um
(9.2 mV). The M8 and M9 pitch was therefore cut to 7.2 um, so that M7 carries
current only a few microns, and the M8 and M9 straps were widened to the
layers' 2.0 um maximum. M6 and M7 keep their width and pitch, and M5 takes
the finer pitch instead. The model leaves out the vias, the clustering of
cells and the rows beside macros, where the estimate on the placed database
finds its worst cells. That estimate gives 10.8 mV (1.54%) on VDD and 9.6 mV
(1.37%) on VSS, against the top's 14 mV (run record *Top floorplan, bumps
and port buffers*).

9 Test
======

Scan flops replace plain ones after synthesis, by script, and placement
stitches the chains. The chains are given in the following table.

=============  ======  ===========================  ==============  ==============
Level          Chains  Ports                        Flops a chain   Lockup latches
=============  ======  ===========================  ==============  ==============
partition N    4       ``scan_in[4N+3:4N]``,        1,625 to 1,626  3 a chain
                       ``scan_out[4N+3:4N]``
top            8       ``scan_in[23:16]``,          1,675 to 1,676  2 a chain
                       ``scan_out[23:16]``
=============  ======  ===========================  ==============  ==============

Every chain is ordered by clock tree. It starts on ``core_clk`` flops,
passes once through each other tree of its level (``link_clk`` and then
``rx_clk`` in a partition, ``host_clk`` at the top) and returns to
``core_clk``, so it starts and ends on a ``core_clk`` flop. The flops of each
tree are shared evenly over the chains in serpentine order, and ``core_clk``
flops fill every chain to the same length. The chains of a level must agree
within 1% in flop count. No length limit applies, since the ports fix the
number of chains.

A lockup latch (``DLLx1``) stands wherever a chain passes from one tree to
another. It is placed beside the last flop of the launching tree and is
clocked from that flop's clock net. The latch is transparent while the clock
is low, so it holds the launching flop's bit through the high phase, and the
next tree captures the bit of the same edge whatever the skew between the
trees. The latch adds no shift cycle.

The ASAP7 scan flop checks its scan input whatever scan enable holds, so two
exceptions remain. Each is written in the SDC with its reason, and both are
given in the following table. The functional one keeps a bound of one
``core_clk`` period, because sign-off requires every crossing to be bounded.

=======  ===============================  ================================  ===============================  ==============================================
Mode     From                             To                                Exception                        Reason
=======  ===============================  ================================  ===============================  ==============================================
func     ``rx_clk`` (the receive tree's   scan inputs of the ``core_clk``   maximum delay 1.000 ns without   ``scan_en`` is held low, so SI never captures
         lockup latches)                  flops that those latches drive    clock latency, hold not timed
shift    ``serdes_rx_data``               D pins of the receive registers   not timed                        the tester holds the data still, and scan
                                                                                                             enable keeps those pins from capturing
=======  ===============================  ================================  ===============================  ==============================================

The following rules also apply:

* Datapath flops take a synchronous reset or none, because ASAP7 has no scan
  flop with an asynchronous reset. Reset synchronizer flops are the only ones
  with an asynchronous reset and are left off the chains.
* Reset synchronizers are bypassed by ``test_mode``.
* Clock gates are ICG cells behind the ``fia_clock_gate`` wrapper, with
  their test enable on ``scan_en``. The partition has 57 of them at
  synthesis.
* No chain ends on the first stage of a synchronizer.
* The FIFO pointer synchronizers have no reset. Each side of the FIFO stays in
  reset for two cycles of its own clock after release, which flushes them, so
  they stay plain scan flops.

Two checks of the project's own cover test and reset behaviour. The scan
flush check (``scripts/scan_flush/run.sh``) traces every chain of a level's
placed or final netlist from ``scan_in`` to ``scan_out``, counting its flops
and inverting stages. It fails on a lockup latch that is not a
negative-level latch or is not clocked with the flop before it, and on a
scan flop outside every chain. It then simulates a shift of a pseudo-random
stream through all 24 chains in shift mode on the gate netlist, with each
partition's own netlist at the top. Each stream must come out unchanged
after as many cycles as its chain has flops. The simulation has no delays,
so the latches' clock and polarity are held by the trace and shift timing
by static timing. The floorplan check runs the flush on the placed netlist
of each level, together with the chain balance.

The four-state reset check (``scripts/xcheck/run.sh``) simulates the
elaborated RTL of the whole design in Icarus from power-on with every
register unknown, through reset, ``sync_in`` and running, and a second reset
mid-run. It requires every control output (valids, readies, starts, ends,
``host_phase``, forwarded clocks and ``scan_out``) to be known in every
cycle after reset, and the outputs that the interface specification gives a
value in reset to be known from the cycle ``rst_n`` falls. It fails on
``serdesN_tx_data``, whose link-side register has a synchronous reset on a
clock that the divider holds still in reset, so the word is unknown from
power-on until the first ``link_clk`` edge. The miss stands in the open
items.

10 Verification
===============

10.1 Testbench runs
-------------------

The self-checking testbench is written from this specification and the
interface specification. Its fabric has 4 planes of 64, 80, 96 and 112 ns
and 15 tracked far ends besides the FIA's own number. Each run is selected
by the ``test`` argument, as given in the following table with the result
at commit 891365c, and at commit 133cf93 for the ``pair_state`` run and the
later checks of ``plane_reset``. All 12 runs pass, in about 18 s together,
under the sign-off command's bench check as well. Its mutation check caught
28 of 30 mutants over all modules and 16 of 20 in control logic, against
bars of 85% and 70% (run record *Testbench and mutation check under
sign-off*).

Two further benches count toward coverage and mutants. The partition bench
drives ``fia_plane`` alone with its SerDes output looped back through a line
that damages cells, markers and heartbeat stamps. Its loopback run is made
from the variables' initial values and again from two random start states.
The loop bench loops all four planes back, so the FIA is its own peer for
all 32 sources. Sign-off's
coverage check (run *coverage-1*) measured the RTL as follows, with three
exclusions whose reasons stand in the sign-off configuration.

===========  ===================  ===================
Level        Lines                Branches
===========  ===================  ===================
fia          99.3% (1825/1838)    99.2% (735/741)
fia_plane    99.5% (437/439)      99.5% (189/190)
===========  ===================  ===================

What stays uncovered is counter saturation (2^32 events), two planes closing
the same resequencing slot on one edge, which no tried arrival phase of the
planes produced, and, at the top alone, aligner and heartbeat saturation
lines that the partition bench covers.

===================  ==============================================================  ===============================
Run                  Checks                                                          Result
===================  ==============================================================  ===============================
``workload``         sustained two-way traffic, prints ``ingress_pct`` and           pass, ingress 96.74%, egress
                     ``egress_pct`` (at least 93.75 each), activity for power        96.74%, RTT mean 247 ns,
                                                                                     longest 284 ns
``one_way``          two halves: the 15 far ends send to the FIA while it sends      pass, egress 96.74% (RTT mean
                     only to untracked destinations, then the reverse                301 ns, longest 501 ns), then
                                                                                     ingress 97.20%
``reset_core``       ``rst_n`` alone in mid-traffic, out-of-phase ``sync_in``, no    pass
                     host port ready before the pulse, access in the first cycle
                     after, far-end restart
``reset_rx``         ``serdesN_rx_rst_n`` alone in mid-traffic, access after         pass
``plane_reset``      one plane, then all four, set and cleared by control cells      pass
                     in mid-traffic; zero words sent and no received cell taken in
                     reset; a cell picked for plane 1 in the first cycle after
                     ``plane_rst`` falls is delivered, and no cell accepted after
                     the reset took effect is lost
``link_errors``      CRC errors on credit-bearing cells, lock loss, tail loss        pass
``latency``          unequal plane latencies, no lost or late cell                   pass, ingress 96.20%, egress
                                                                                     92.30% (not enforced)
``aligned``          four planes in step on one bank, one release per ``host_clk``   pass, ingress 96.96%, egress
                     cycle                                                           96.72%
``control``          all registers and counters, answer order                        pass
``protocol``         the cases of design review rows S2, S4 and S5, a lost           pass
                     restart, an untracked source
``tx_latency``       equal transmit latency in all four partitions, ``sync_in``      pass, 3 ns on every plane,
                     realignment                                                     realigned after 93 and 117
                                                                                     cycles
``pair_state``       idle messages toward every far end timed against                pass
                     ``PS_IDLE_TIME`` (section 2.8), rotation messages against
                     ``PS_ROTATE_TIME``, in peer order
``restart_loss``     an acknowledge lost at the unpack, in the spray with no         pass
                     usable plane and in ``PLANE_RESET`` storms, with every cell
                     sent after the hold delivered in order (after ``reset_rx``)
``queue_fill``       ``FILL_LIMIT`` 64 on one plane with pair-state gaps, and on     pass
                     four planes with one faster, every payload word compared
                     (after ``aligned``)
``count_booking``    a count message once 4 credits are owed beyond the count a      pass
                     header carried, within 424 ns (after ``tx_latency``)
``hold_bound``       the hold toward a restarted far end ends within 1,024 cycles    pass
                     of the acknowledge's cell (after ``pair_state``)
===================  ==============================================================  ===============================

Every far end confirms each acknowledge of its own number and holds its
data until the FIA's confirm, and the bench checks that the FIA confirms
each acknowledge of its current number within 184 ns and sends no data
cell toward a far end before that far end has its acknowledge. The last
four runs of the table continue a run of the first twelve on the same
simulation, since the sign-off command takes at most twelve bench runs.

10.2 Protocol models
--------------------

The ordering, window, skip, restart and credit rules were model-checked in
Murphi before the resequencing and pair-state RTL was written, and
``make model`` runs the models (run record *Protocol models, first runs*).

The message model covers one source and one destination over two planes.
Each plane is a queue in each direction that can lose or duplicate its
oldest message, and the planes reorder against each other. It checks
ownership of the window and credits, release order, and that the pair always
returns to an idle, synchronized state. To stay small it uses a window of 2,
sequence numbers and counts modulo 8, restart numbers modulo 2, one message
a plane in each direction and one reset of each end. It leaves out time,
models a CRC drop as a loss, reduces the destination's data toward the source
to its credit field, and stands for each wait of section 2.9 by the
condition that the wait ensures. The hold's time is passed once the first
acknowledge has left the planes, delivered or lost, and the hold ends only
with a confirm. It checks that no data cell sent after the hold is dropped
as from a source that has not acknowledged or cleared with the window, and
a cover is hit where data flows after a lost acknowledge. The planes are a
symmetric set. It explored 3,441,968 states in 141 s on two threads without
error, with the cover hit.

The pipeline model covers ``fia_reseq`` cycle by cycle for one tracked
source: two planes of the four, both banks of four SRAMs, three staging slots
a plane, the window check at word 0 and at the last quarter, quarter writes,
two release buffers and skips. It uses a window of 2 and sequence numbers
modulo 4, leaves out host back-pressure and CRC errors, and serves all eight
SRAMs from one rotation, so a quarter waits at most one cycle here, not
three. It explored 15,071,616 states in 94 s without error.

Each rule in the following table was found by a counterexample of a first
version of a model. Switching it off reproduces the counterexample.

======  ====================================================================  ===============
Rule    Statement                                                             Where
======  ====================================================================  ===============
R1      after ``rst_n``, ignore everything received for two transits          section 2.9
        before the first request
R2      a restart number differs from the one used before the reset           section 2.9
R3      acknowledge only after a drain of one plane transit                   section 2.9
R4      take cells from a source only once it has acknowledged the own        section 2.9
        request
R7      end the hold only on a confirm of the acknowledge, repeated until     section 2.9
        the confirm comes (else data follows a lost acknowledge and is
        dropped)
R5      the stored next sequence number moves with the head                   section 2.6.5
R6      a count that would return more than is outstanding is discarded       section 2.2
P1      staging slots rotate across cells, not by quarter index within a      section 2.6.3
        cell
D2      the last-quarter recheck must see the skip of the same cycle          section 2.6.3
======  ====================================================================  ===============

Two rules rest on argument only. P3 (every quarter, not only the last, is
rechecked against the window) and P4 (a slot stays out of the window until
its release reads are done) are in the RTL, but the reduced pipeline model
does not reach the three-cycle waits of four planes and passes with them
switched off. R2 rests on the time bus not being reset with the FIA.
