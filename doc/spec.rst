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

1.1 Levels
----------

The design has two levels, given in the following table.

=========  ==============  =========  ======================================  =======================================
Level      Module          Instances  Planned size (plan estimate)            Macros
=========  ==============  =========  ======================================  =======================================
top        ``fia``         1          18,000 cells at NUM_SOURCES = 32        8 ``fakeram7_64x256``, 8 ``fakeram_256x128``
partition  ``fia_plane``   4          21,000 cells, 4,500 flops               none
=========  ==============  =========  ======================================  =======================================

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
ingress throughput does not depend on NUM_SOURCES. NUM_SOURCES is 32 until
the first synthesis of the top, which sets it between 16 and 32 to bring the
top nearest 18,000 cells, within the range that section 3.3 allows. If the
top is still off its plan, the planned size in this document is corrected.
Logic is neither added nor removed to reach it.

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
``fia_tx_cell``        two transmit cell buffers, CRC-32 insertion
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

A data cell toward a destination that is not open for data is discarded,
counted in ``CELLS_DISCARDED``, and its credit is returned to the TM at once.
A destination is not open until it has acknowledged this FIA's restart, nor
while this FIA is acting on a restart request from it (section 2.9). The same
is done when no plane is usable because all planes are disabled or in soft
reset. A discarded cell takes no sequence number. A cell of a reserved type
is dropped and counted in ``BAD_TYPE``, and no credit is returned for it.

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
credits. Destinations with credits waiting are served lowest number first.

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
planes' weights. Weights come from the tracker (section 2.7).

With no eligible plane the spray holds the cell, the host input buffer fills
and ``host_in_ready`` falls. With no usable plane at all, data cells are
discarded instead (section 2.1), so control cells behind them still reach the
control unit.

A plane queue holds 64 cells in two 64x256 SRAMs, words 0 to 3 in the low
SRAM and words 4 to 7 in the high one, both written in one cycle. The queue
sends a cell to its partition as eight words on eight consecutive cycles
while its transmit credit is above zero (interface specification, section
3.1). The fill limit bounds the wait in a queue, which the deadline covers
(section 3.5).

2.4 Partition transmit
----------------------

The partition takes a cell into one of its two transmit cell buffers,
computes its CRC-32 and writes it into the ``crc`` field. The framer builds
frames of 32 cell slots. Slot 0 carries the heartbeat, stamped with the
time bus, and the other slots carry waiting cells or idle cells. All words
but the frame marker are scrambled. The gearbox packs four words into
one 256-bit link word, which leaves the partition's output register on
``link_clk`` together with the forwarded ``serdes_tx_clk``. The formats are
given in the interface specification, sections 4 and 5. A buffer is freed,
and ``tx_pull`` pulsed, once its cell has left it.

After ``rst_n`` the transmit logic waits for the first ``sync_in`` pulse, so
the first frame starts in phase with the other dividers. The framer starts
four slots before the first frame, so that frame already carries a stamped
heartbeat.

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
bank. At NUM_SOURCES = 32 all 256 rows are used.

Each source has a head, the oldest sequence number not yet released or
skipped, and a valid bit for each of its 16 slots. A received data cell is
in the window when ``(seq - head) mod 512`` is below 16. The release count
of a source is the low 8 bits of its head.

2.6.2 Word 0
~~~~~~~~~~~~

The header is decoded when word 0 arrives at the top, so the slot address is
ready for the first quarter write. A pair-state cell goes to the pair-state
unit and is not written into the buffer. A data cell is dropped and counted
in ``CELLS_UNKNOWN`` when its source has sent no restart request or
acknowledge since reset (section 2.9), or when ``src`` is NUM_SOURCES or
above. The top does not check ``dest``, since the fabric delivers by it and
the CRC covers it. A data cell outside the window, or
whose slot is already valid, is dropped and counted in ``CELLS_LATE``. The
window check takes into account the head moves made while it was in
progress.

2.6.3 Staging and quarter writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each plane has three quarter slots of staging, two words each. Quarter q of
the plane's stream of cells, counted across cells, is held in slot q mod 3.
A quarter asks for its SRAM in the cycle after its second word arrives.
Quarter 0 asks before the window check has ended, and its grant is used only
if the cell was kept. Up to four planes can ask for one SRAM in one cycle,
and one is written per cycle, in rotation from the plane after the last one
served (interface specification, section 8.1). A quarter therefore waits at
most 3 cycles, and section 3.7 shows that the three slots never overrun.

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
counts one. The timer is loaded again on each move of the head, so each
missing cell waits a full deadline.

2.7 Tracker
-----------

The tracker filters each plane's heartbeat latency with an exponential
average, ``f = f + (x - f) / 2^FILTER_SHIFT``, kept with 7 fraction bits. A
plane is stale when no heartbeat has arrived for 768 ns (three frame times),
so a single lost heartbeat does not drop it. The first heartbeat after a
stale period loads the average with the new sample.

From the planes that are not stale, the tracker takes the minimum and the
maximum filtered latency. A plane's weight is 15 less one for each full 8 ns
(one cell time) by which it trails the fastest plane, and 1 when it trails by
14 steps or more. A stale plane has weight 1, since the state of its
transmit direction is not known. The deadline is computed from the spread in
section 3.5. New weights are in use by the spray within 7 cycles of a
heartbeat's arrival at the top's boundary (section 3.9).

2.8 Pair-state messages
-----------------------

A pair-state message carries, for one peer, this FIA's release count for
cells from that peer and its own next sequence number toward it, or a
restart request or acknowledge (interface specification, section 4.2). A
count message for peer P is queued in any of three cases:

* 4 or more credits are owed to P, that is, the release count for P has moved
  by 4 or more since the last count sent to P in a header or a message.
* The next sequence number toward P has changed, and no data cell has left
  for P for ``PS_IDLE_TIME``.
* P's turn has come in the rotation, which takes one peer every
  ``PS_ROTATE_TIME`` over all 32 peers.

Messages are gathered into one pair-state cell. The cell is sent when it
holds 16 messages, or 160 ns after its first message was placed in it. A
peer has at most one message in the cell being gathered, and a later count
for the same peer updates it in place. Section 3.2 shows that this keeps the
overhead within the planes' spare capacity.

A received message is applied alone, whatever cell it came in. A count is
applied as in section 2.2 when the peer has acknowledged this FIA's restart.
A next sequence number is applied as in section 2.6.5 when the peer is known.
Restart messages follow section 2.9.

2.9 Restart exchange
--------------------

After ``rst_n`` an FIA has no state for its peers, while each peer still
holds a window, a head and counts for it from before. The restart exchange
brings both directions of each pair back to sequence number 0 and release
count 0. It runs as follows (interface specification, section 8.4):

1. When its ``core_clk`` logic leaves reset, the FIA takes its 17-bit restart
   number from ``time_in[20:4]``.
2. It waits for ``RESTART_WAIT`` (4,096 ns) and until ``SOURCE_ID`` has been
   written since reset. It then sends each peer (0 to 31, itself
   included) a request with the number, repeated every ``PS_ROTATE_TIME``
   until that peer acknowledges the same number. ``ACKED_PEERS`` shows the
   peers that have.
3. A peer acts on a request once for each number from a source F. It clears
   its window for F (slots, head, release count, announced number), sets its
   own sequence number toward F and its last accepted count from F to 0,
   returns to the TM all credits outstanding toward F, and marks F known.
   For ``RESTART_WAIT`` it then sends F no data cell and no count, and only
   then sends the acknowledge. For a further ``RESTART_WAIT`` after the
   acknowledge it still sends F no data cell. During both waits its ingress
   cells for F are discarded as in section 2.1. A repeated request with the
   same number is answered with another acknowledge, except during the first
   wait. An acknowledge is never answered.
4. An FIA that receives an acknowledge of its own current number clears its
   state for that peer in the same way, marks the peer acknowledged and
   known, and from then on sends it data cells.

The waits rest on the plane transit bound of section 3.10. The wait before
the first request lets the cells sent before the reset leave the planes, so
none is taken into the new window. The wait before the acknowledge does the
same for cells and counts that the peer sent before it acted. The wait after
the acknowledge lets everything the requesting FIA sent before it cleared its
own state arrive before the peer sends new data. The message model found the
three waits, the clearing of state on the acknowledge, and the need for a new
number at each reset (section 10.2).

Requests and acknowledges are separate messages. If each restart message
were answered by another, the exchange would never end, and each round would
discard the buffered cells. If the second answer were suppressed instead, a
single lost restart message would leave the peer's head where it was while
the FIA sends from 0, so all cells would be dropped and the pair would stop
(design review, row S3).

Two resets of one FIA whose ``time_in[20:4]`` happen to match are not told
apart by its peers. For unrelated reset times this happens once in 131,072.
The peer then answers the second request without clearing its window, the
cells of the pair are dropped as late, and the pair stays stopped until
another ``rst_n`` of either end. ``CELLS_LATE`` rising at both ends with
``ACKED_PEERS`` set shows the case.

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
    16 messages / 117.19 Mmsg/s  = 136.5 ns to fill a cell, below 160 ns
    468.75 / 4 / 16              = 7.32 Mcell/s

Each cell is full at this rate, and 8.30 Mcell/s of the spare remains.
Below 100 Mmessage/s a cell leaves at most every 160 ns, which is 6.25
Mcell/s, so the overhead never exceeds 7.32 Mcell/s. Rotation messages (one
every 1,024 ns) and restart messages add less than 0.1 Mcell/s. With data at
the full ingress rate and this overhead, the planes carry 476.07 of 484.375
Mcell/s.

3.3 Credit round trip and NUM_SOURCES
-------------------------------------

With 16 credits for each destination, the rate toward one destination is at
most 16 cells per credit round trip (RTT). Full ingress rate therefore needs
the traffic spread over at least ``468.75 Mcell/s x RTT / 16`` destinations,
one for each 34.13 ns of round trip. The 32 destination tables allow 512
cells in flight, enough for a round trip up to 1,092 ns, whatever
NUM_SOURCES is. On the receive side, at most NUM_SOURCES sources send to this
FIA, each with 16 credits toward it, so the full egress rate needs::

    NUM_SOURCES x 16 / RTT >= 468.75 Mcell/s
    RTT <= 34.13 ns x NUM_SOURCES      (546 ns at 16, 1,092 ns at 32)

The round trip is built up in the following table, as the mean at full load
(plan estimate). L is the plane latency from one partition's SerDes port
through the switch plane to the other's, which is the fabric's and not this
design's.

=============================================================  ==============  ==============
Step                                                           Two-way, ns     One-way, ns
=============================================================  ==============  ==============
source ingress to plane queue                                  8               8
plane queue wait (at most 66 at the default fill limit)        17              17
partition transmit (buffers, CRC, framer, gearbox)             20              20
plane                                                          L               L
destination partition receive (FIFO, alignment, CRC hold)      22              22
staging, quarter writes, release pick                          12              12
count waits for a carrier (note 1)                             34              170
destination spray, queue and partition transmit                39              39
plane                                                          L               L
source partition receive                                       22              22
count applied, credit on ``host_credit_*``                     7               7
total at NUM_SOURCES = 32                                      181 + 2L        317 + 2L
=============================================================  ==============  ==============

Note 1: with two-way traffic the count rides in the next data cell toward
the source, a mean of 34 ns at 14.6 Mcell/s a pair (32 sources). With one-way
traffic it waits for 4 credits owed (a mean of 1.5 cells at 14.6 Mcell/s, 102
ns) and for the pair-state cell to fill (a mean of 68 ns). At NUM_SOURCES =
16 the pair rate doubles and these waits become 17 ns and 119 ns, giving
164 + 2L and 266 + 2L.

The largest plane latency at which the full rate holds follows from the two
results above, as given in the following table (plan estimate).

=============  ====================  ==================  ==================
NUM_SOURCES    RTT limit, ns         L, two-way, ns      L, one-way, ns
=============  ====================  ==================  ==================
16             546                   191                 140
24             819                   323                 263
32             1,092                 455                 387
=============  ====================  ==================  ==================

The first synthesis chooses NUM_SOURCES within the range that the fabric's
plane latency allows. The testbench fabric (64 to 112 ns a plane) allows the
whole range from 16 to 32.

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

Three buffers would give 375 Mcell/s in the aligned case. Each SRAM takes at
most four writes in 8 cycles, and reads of one quarter go in buffer order, so
a buffer finishes its four reads within 16 cycles.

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
fill limit eats into the same 490 ns at 8.26 ns a cell, so ``FILL_LIMIT``
must stay below about 56 cells even with no spread in the fabric. With 5-bit
counts (modulo 32), a count delayed about 100 ns behind the newer ones, 66
ns of it in a queue at its fill limit, would have shown a difference of 16
within the 16 outstanding and been taken as 16 false credits (design review,
row S5).

The restart waits of section 2.9 rest on the plane transit bound, the
longest time a cell can spend between leaving an FIA's plane queue and
arriving at the peer's top. The specification takes it as 2,048 ns: up to
529 ns in a queue at the highest fill limit (64 cells), 17 ns in the
partition and up to 1,500 ns in the fabric (plan estimate). ``RESTART_WAIT``
is twice that, because the wait after the acknowledge must cover the
acknowledge's own crossing and the crossing of what the requesting FIA sent
before it.

3.11 Registers and scan
-----------------------

The register count sets the scan chains. The following table tallies the
registers named in sections 2.1 to 2.10 (plan estimate).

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

The partition's tally is near its plan of 4,500 and gives chains of about
1,230 flops. The top's tally is about twice the 6,000 flops of the plan, and
its 8 chains would hold about 1,550 flops each at NUM_SOURCES = 32 and about
1,370 at 16, since about 2,900 of the top's flops scale with NUM_SOURCES. The
first synthesis of the top replaces these figures.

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
cell can write ``SOURCE_ID`` at once. Data cells are discarded with their
credit returned until each destination has acknowledged, which takes at least
two ``RESTART_WAIT`` periods and a round trip (about 8.5 us). Received cells
are dropped as unknown until each source has been heard from, and peers that
were not reset see a restart (section 2.9).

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
unknown source                     dropped at word 0                                     ``CELLS_UNKNOWN``
count above the outstanding        discarded, the last count is kept                     ``COUNTS_REJECTED``
reserved type at ingress           dropped, no credit returned                           ``BAD_TYPE``
peer not acknowledged, no plane    discarded, credit returned at once                    ``CELLS_DISCARDED``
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
holds the pulse. All dividers are aligned on edge 3. From then on
``host_clk`` and the link clocks rise together on edge 5 and each fourth
edge after, and ``host_clk`` also rises midway. A divider that is out of
phase holds its count until it is aligned, which stretches one divided cycle
by up to 3 ``core_clk`` cycles and never shortens one. The TM's divider must
be aligned by the same rule. A pulse in mid-traffic realigns the dividers
without loss, since a stretched cycle only delays transfers.

7.3 Crossings
-------------

Clock domains meet as given in the following table. Each path between
``core_clk`` and a divided clock is timed at 1.000 ns, the faster clock's
period. No multicycle exception is used. If one is ever needed, it is
allowed only where a documented enable holds the data, and it is added here
with the enable and a bench assertion.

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
hierarchy, including ``core_clk`` against each divided clock where they meet.
Partition registers sit about 150 ps below the partition's clock pin (plan
estimate). If the top placed its own registers and the partition pins at the
same insertion, partition registers would trail the top's by 150 ps, beyond
the 100 ps budget (design review, row R7). The top therefore delivers
``core_clk`` to the partition pin 150 ps before its own registers::

    top registers                 320 ps
    partition pin                 170 ps
    partition registers           170 + 150 = 320 ps

Each divider is clocked from an early tap, so its clock-to-output and mux
delay are spent before the divided tree starts and the divided registers land
near the ``core_clk`` registers::

    host divider tap              100 ps from the root
    host divider flop and mux     70 ps,  host tree root at 170 ps
    host tree                     170 ps, host registers at 340 ps
    link divider at partition pin 170 ps
    link divider flop and mux     70 ps,  link tree root at 240 ps
    link tree                     100 ps, link registers at 340 ps

SRAM clock pins are clocked about 60 ps ahead of the registers that drive
them, at about 260 ps. The SRAM model needs 50 ps of hold, which the early
clock covers without a hold buffer on the 3,216 SRAM inputs (design review,
row R12). The write path loses the same 60 ps and keeps about 800 ps. The
218 ps access time leaves the read path about 750 ps. Both SRAM figures come
from a typical-only SRAM model and are estimates.

The budgets and the plan are given in the following table. Insertion is
counted from the ``core_clk`` port, and all plan figures are plan estimates.

================  ==============================  ==============================  ====================================
Clock             Top registers                   Partition registers             Skew
================  ==============================  ==============================  ====================================
``core_clk``      at most 350 ps, plan 320 ps     at most 600 ps, plan 320 ps     80 ps in a level, 100 ps top to
                                                                                  partition, plan under 40 ps
``host_clk``      at most 420 ps, plan 340 ps                                     80 ps against ``core_clk``, plan 20
``link_clk``                                      at most 700 ps, plan 340 ps     80 ps against ``core_clk``, plan 20
SRAM clock pins   plan 260 ps                                                     60 ps early, on purpose
================  ==============================  ==============================  ====================================

``rx_clk`` has no insertion target. Its input register is clocked from a tap
near the partition pin (plan estimate 50 ps), which limits the hold repair
against the 0 ps minimum input delay of the SerDes ports.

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

Both levels' registers land near 320 ps, so the budgets need no correction
for insertion. The longest top-side paths are the receive ports of planes 0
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
the ``core_clk`` skew between partition pins.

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

The partition outline is derived from its plan of 21,000 cells with about
4,500 scan flops, at 62% utilization. Utilization is standard-cell area over
the core area outside macros and halos. The area is estimated as follows
(plan estimate)::

    scan flops     4,500 x 0.365 um2                = 1,640 um2
    other cells   16,500 x 0.090 um2 (mean)         = 1,485 um2
    repair, clock tree and hold buffers, 12%        =   365 um2
    cells                                           = 3,490 um2
    core at 62%    3,490 / 0.62                     = 5,630 um2
    outline        88 x 64 um                       = 5,632 um2

The scan flop is ``SDFHx1_ASAP7_75t_R`` (1.35 x 0.27 um). A partition of
about 4,900 flops, as tallied in section 3.11, needs about 3,600 um2 of cells
and would stand at 64% in this outline, or widen to about 91 um at 62%. The
outline is derived again after the first synthesis.

8.2 Die
-------

The die is planned at 380 x 190 um, derived from the row of partitions and
the macros above them (plan estimate)::

    width   2 + 4 x 88 + 3 x 8 + 2                  = 380 um
    height  2 + 64 + 8 + 93.6 + 22.4                = 190 um

The four partitions sit in a row on the south edge with 8 um channels, their
SerDes pins on their south edges directly above the die's SerDes pins. The
top's band above them holds the resequencing banks in the centre, where the
four receive ports converge, and the plane queues on the flanks, planes 0 and
1 on the west and 2 and 3 on the east. Each queue is two 64x256 SRAMs stacked
(93.6 um), which sets the band's height. The host links and the ingress and
egress pipelines run along the north edge in a strip of about 20 um.

The placement is given in the following table (plan estimate, lower-left
corners in um). Each SRAM has its pins on one long edge, and the
orientations turn these edges toward the logic that they serve.

==================================  ===============  ===============  ============  ===========
Object                              Size, um         Lower left, um   Orientation   Pins face
==================================  ===============  ===============  ============  ===========
``u_plane0`` to ``u_plane3``        88 x 64          (2 + 96N, 2)     R0            north, south
plane 0 queue                       33.25 x 46.8     (2, 74)          MY            east
plane 1 queue                       33.25 x 46.8     (45.25, 74)      MY            east
plane 2 queue                       33.25 x 46.8     (301.5, 74)      R0            west
plane 3 queue                       33.25 x 46.8     (344.75, 74)     R0            west
bank SRAM pair k, k = 0 to 3        16.72 x 84 each  (96.1 + 47.4k,   MY then R0    the channel
                                                     74)                            between them
==================================  ===============  ===============  ============  ===========

The high SRAM of each queue stands on the low one, 46.8 um higher. Each bank
pair k holds SRAM k of bank 0 (MY) and SRAM k of bank 1 (R0) with a
12 um channel between their pin edges, so a pair serves one quarter of all
cells. The quarter-write arbiter and the staging data select of quarter k sit
in that channel, and the release buffers sit above the banks, on the way to
the egress pipeline in the north strip. The pairs stand 2 um apart, back to
back. Each queue's control sits in the channel beside its pins. SRAMs have a
2 um halo. The top's
standard cells take between about 16% (at the planned 18,000 cells) and 30%
(at the tally of section 3.11) of the 20,000 um2 of core left outside
partitions, macros and halos, so the die is set by the partitions and the
macros, not by the top's logic (plan estimate).

8.3 Pins
--------

The pin sides are given in the following table.

=====================================================================  ==========  ========
Ports                                                                  Die edge    Layer
=====================================================================  ==========  ========
``serdesN_*``, under partition N                                       south       M5
``host_*``, ``core_clk``, ``rst_n``, ``time_in``, ``sync_in``          north       M5
``test_mode``, ``scan_en``, ``scan_in[23:0]``                          west        M4
``scan_out[23:0]``                                                     east        M4
partition SerDes pins                                                  south       M5
partition core-side pins                                               north       M5
=====================================================================  ==========  ========

``core_clk`` enters at the centre of the north edge, next to the host
divider's tap. Each partition has 515 SerDes pins on its 88 um south edge and
about 290 core-side pins on its north edge, which fit on M5 at a pitch of
0.048 um with room to spread.

8.4 Routing layers
------------------

Partitions route signals on M1 to M5 and bring ``VDD`` and ``VSS`` out on M6
straps. The top routes signals up to M7, also over the SRAMs above their M4
pins, and carries power on an M8 and M9 mesh. The channels between
partitions are 8 um, within the 10 um allowed.

8.5 Power grid and IR drop
--------------------------

The M8 and M9 mesh is fed from bump points over the whole die. It reaches the
partitions' M6 straps, and the SRAMs' M4 power pins through a grid of M5 and
M6 straps over each macro. The static IR-drop limit of 3% a rail is shared
between the levels because their drops add: 2% at the top and 1% inside a
partition, which is 14 mV and 7 mV at 0.7 V. The analysis assumes 3 mW for
each 64x256 SRAM and 4 mW for each 256x128 SRAM, 56 mW for the 16 SRAMs. The
standard cells' power is taken from the workload run's activity once it
exists.

9 Test
======

Scan flops replace plain ones after synthesis, by script, and chains are
stitched in placement order. The chains are given in the following table.

=============  ==================================  ===========================  ================
Level          Chains                              Ports                        Flops a chain
=============  ==================================  ===========================  ================
partition N    4                                   ``scan_in[4N+3:4N]``,        about 1,230,
                                                   ``scan_out[4N+3:4N]``        plan estimate
top            8                                   ``scan_in[23:16]``,          about 1,550,
                                                   ``scan_out[23:16]``          plan estimate
=============  ==================================  ===========================  ================

The target is about 1,500 flops a chain or fewer. Section 3.11 shows the
top's chains just above it at NUM_SOURCES = 32. The following rules apply:

* Datapath flops take a synchronous reset or none, because ASAP7 has no scan
  flop with an asynchronous reset. Reset synchronizer flops are the only ones
  with an asynchronous reset and are left off the chains.
* Reset synchronizers are bypassed by ``test_mode``.
* Clock gates are ICG cells behind a wrapper, with their test enable on
  ``scan_en``.
* No chain ends on the first stage of a synchronizer.
* The FIFO pointer synchronizers have no reset. Each side of the FIFO stays in
  reset for two cycles of its own clock after release, which flushes them, so
  they stay plain scan flops.

10 Verification
===============

10.1 Testbench runs
-------------------

The self-checking testbench is written from this specification and the
interface specification. Each run is selected by the ``test`` argument, as
given in the following table.

===================  =====================================================================
Run                  Checks
===================  =====================================================================
``workload``         sustained two-way traffic, prints ``ingress_pct`` and ``egress_pct``
                     (goal 93.75 each), activity for power
``one_way``          one-way traffic, pair-state overhead (section 3.2)
``reset_core``       ``rst_n`` alone in mid-traffic, out-of-phase ``sync_in``, no host
                     port ready before the pulse, access in the first cycle after,
                     far-end restart
``reset_rx``         ``serdesN_rx_rst_n`` alone in mid-traffic, access after
``plane_reset``      one plane, then all four, set and cleared by control cells
``link_errors``      CRC errors on credit-bearing cells, lock loss, tail loss
``latency``          unequal plane latencies, no lost or late cell
``aligned``          four planes in step on one bank, one release per ``host_clk`` cycle
``control``          all registers and counters, answer order
``protocol``         the cases of design review rows S2, S4 and S5, a lost restart
``tx_latency``       equal transmit latency in all four partitions, ``sync_in``
                     realignment
===================  =====================================================================

10.2 Protocol models
--------------------

The ordering, window, skip, restart and credit rules are model-checked in
Murphi before the resequencing RTL is written, and ``make model`` runs the
models. The message model covers one source and one destination over two
planes. Each plane is a queue in each direction that can lose or duplicate
its oldest message, and the planes reorder against each other. It checks
ownership of the window and credits, release order, and that the pair always
returns to an idle, synchronized state. To stay small it uses a window of 2,
sequence numbers and counts modulo 8, restart numbers modulo 2, one message
a plane in each direction and one reset of each end. It leaves out time,
models a CRC drop as a loss, reduces the destination's data toward the source
to its credit field, and stands for each wait of section 2.9 by the
condition that the wait ensures. Five rules of section 2.9 came from it: the
wait before the first request, a new restart number at each reset, the wait
before the acknowledge, the clearing of state on the acknowledge, and the
wait after the acknowledge.

The pipeline model is planned and has not run yet. It covers ``fia_reseq``
cycle by cycle (staging, the window check at word 0 and at the last quarter,
quarter writes, release and skip), with all its tables and only the stalls
and bypasses stated here. What it leaves out is stated here once it runs.
