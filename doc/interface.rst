.. ============================================================================
.. interface.rst : ports, formats and registers of Modicane-FIA
.. ============================================================================

=====================================
Modicane-FIA interface specification
=====================================

1 Design
========

Modicane-FIA joins one 200G port group of the traffic manager (TM) to a
four-plane switch fabric. This document gives what is seen at its ports and
registers: the top level ``fia``, the plane partition ``fia_plane`` (placed
four times, ``u_plane0`` to ``u_plane3``), the cell, frame and message
formats, and the control-cell register map. The behaviour behind the ports is
given in the specification. Where two requests can meet on one address or
resource, section 8 gives the outcome.

Bit 0 is the least significant bit. A 64-bit *word* is one ``core_clk`` beat.
Times are in ``core_clk`` cycles (1 ns) unless a unit is given.

The FIA sends to any of 32 destinations and keeps the destination side of
the pair state for all 32 peers: sequence numbers, outstanding counts, the
last release count received, and its part of the restart exchange. It tracks
only sources 0 to 15 on its receive side (``NUM_SOURCES`` = 16, the default
of the top's parameter). A data cell or a next sequence number from a source
numbered 16 or more is dropped, and such a cell is counted in
``CELLS_UNKNOWN``. Release counts, restart requests and acknowledges are
taken from every peer, so sending to an untracked destination runs at the
same rate as to a tracked one.

2 Top-level ports (``fia``)
===========================

The ports of ``fia`` are listed in the following table. N is 0 to 3.

=========================  ====  =====  ==================  ==========================================
Port                       Dir   Width  Clock               Function
=========================  ====  =====  ==================  ==========================================
``core_clk``               in    1                          1.0 GHz master clock
``rst_n``                  in    1      asynchronous        reset of every domain, active low
``sync_in``                in    1      ``core_clk``        one-cycle pulse, realigns every divider,
                                                            at least 512 cycles apart (section 7.1)
``time_in``                in    48     ``core_clk``        chip time in ns, advances by 1 each cycle
``host_in_valid``          in    1      ``host_clk``        ingress cell offered
``host_in_data``           in    512    ``host_clk``        ingress cell
``host_in_ready``          out   1      ``host_clk``        ingress cell accepted when also valid
``host_out_valid``         out   1      ``host_clk``        egress cell offered
``host_out_data``          out   512    ``host_clk``        egress cell
``host_out_ready``         in    1      ``host_clk``        egress cell taken when also valid
``host_credit_valid``      out   1      ``host_clk``        credits returned to the TM
``host_credit_dest``       out   5      ``host_clk``        destination of the returned credits
``host_credit_count``      out   5      ``host_clk``        number of credits, 1 to 16
``host_phase``             out   1      ``host_clk``        toggles every ``host_clk`` cycle
``serdesN_tx_data``        out   256    ``serdesN_tx_clk``  transmit word of plane N
``serdesN_tx_clk``         out   1                          forwarded ``link_clk`` of plane N
``serdesN_rx_data``        in    256    ``rx_clkN``         receive word of plane N
``serdesN_rx_clk``         in    1                          receive clock of plane N, 250 MHz +-100 ppm
``serdesN_rx_rst_n``       in    1      asynchronous        receive reset of plane N, active low
``test_mode``              in    1      static              selects ``core_clk`` at every clock mux
``scan_en``                in    1      ``core_clk``        scan shift enable
``scan_in``                in    24     ``core_clk``        scan chain inputs
``scan_out``               out   24     ``core_clk``        scan chain outputs
=========================  ====  =====  ==================  ==========================================

Scan chains 0 to 15 belong to the partitions (chains 4N to 4N+3 to plane N)
and chains 16 to 23 to the top. In functional mode ``scan_out`` is driven
low by the RTL and ``scan_en`` and ``test_mode`` are held low.

The host link is a valid/ready link. A cell is transferred on a rising
``host_clk`` edge where both valid and ready are high. ``host_clk`` is not a
port. The TM runs its own divider from ``core_clk``, realigned by the same
``sync_in`` pulse, and ``host_phase`` lets it check the phase. ``host_phase``
is low in the first ``host_clk`` cycle after the logic leaves reset.

``host_in_ready`` and ``host_out_valid`` are low while the ``host_clk`` logic
is in reset. ``host_credit_valid`` is high for one ``host_clk`` cycle for
every credit return, which is never held back by the TM.

3 Partition ports (``fia_plane``)
=================================

The ports of ``fia_plane`` are listed in the following table. Every input
is registered inside the partition, and every output leaves a register of the
partition, except the SerDes clocks.

=========================  ====  =====  ==================  ==========================================
Port                       Dir   Width  Clock               Function
=========================  ====  =====  ==================  ==========================================
``core_clk``               in    1                          master clock
``rst_n``                  in    1      asynchronous        reset, released per domain inside
``plane_rst``              in    1      ``core_clk``        plane soft reset, level
``sync_in``                in    1      ``core_clk``        pulse, realigns the link divider
``time_in``                in    48     ``core_clk``        time bus, delayed equally for every plane
``tx_data``                in    64     ``core_clk``        transmit cell word from the plane queue
``tx_valid``               in    1      ``core_clk``        ``tx_data`` holds a word
``tx_start``               in    1      ``core_clk``        first word of a cell
``tx_pull``                out   1      ``core_clk``        one-cycle pulse: one transmit cell buffer freed
``rx_data``                out   64     ``core_clk``        received cell word
``rx_valid``               out   1      ``core_clk``        ``rx_data`` holds a word
``rx_start``               out   1      ``core_clk``        first word of a cell
``rx_end``                 out   1      ``core_clk``        last word of a cell
``hb_valid``               out   1      ``core_clk``        a heartbeat was used (section 5.4)
``hb_latency``             out   16     ``core_clk``        its latency in ns, saturated
``cfg_valid``              in    1      ``core_clk``        configuration access
``cfg_write``              in    1      ``core_clk``        1 write, 0 read
``cfg_addr``               in    8      ``core_clk``        register byte address
``cfg_wdata``              in    32     ``core_clk``        write data
``cfg_rvalid``             out   1      ``core_clk``        read data valid, one per access
``cfg_rdata``              out   32     ``core_clk``        read data
``serdes_tx_data``         out   256    ``serdes_tx_clk``   transmit word
``serdes_tx_clk``          out   1                          forwarded ``link_clk``
``serdes_rx_data``         in    256    ``rx_clk``          receive word
``serdes_rx_clk``          in    1                          receive clock
``serdes_rx_rst_n``        in    1      asynchronous        receive reset
``test_mode``              in    1      static              clock mux bypass
``scan_en``                in    1      ``core_clk``        scan shift enable
``scan_in``                in    4      ``core_clk``        scan chain inputs
``scan_out``               out   4      ``core_clk``        scan chain outputs
=========================  ====  =====  ==================  ==========================================

3.1 Transmit transfer
---------------------

The partition holds ``TX_CREDITS`` = 2 transmit cell buffers. The plane queue
keeps a credit count, set to 2 by ``rst_n`` and while ``plane_rst`` is high.
It sends a cell only while the count is above zero, and decrements it on the
cell's first word. A cell is eight words on eight consecutive cycles with
``tx_valid`` high, ``tx_start`` high on word 0 alone. The partition pulses
``tx_pull`` once for each buffer it frees, and the queue then increments its
count. Word 0 carries the header. Its ``crc`` field is ignored, and the
partition fills it.

The cell buffers leave reset together with the ``plane_rst`` port. The plane
queue may put word 0 of a cell on ``tx_data`` in the first cycle in which
``plane_rst`` is low, and the partition stores it.

The partition picks a cell for a link slot once word 1 is stored, before the
last word has arrived, so a gap inside a cell sends wrong words. It frees a
buffer, and pulses ``tx_pull``, in the cycle after the buffer's cell is
picked, while the cell is still being read. A new cell may be written into
the freed buffer at once. The top must put word 0 of the next cell on
``tx_data`` no later than 12 cycles after the cycle in which ``tx_pull`` is
high. A later cell misses the slot that follows, which then carries an idle
cell.

The plane queue sends its cells in the order written, with one exception. A
pair-state cell is written at the tail but sent next, after the cell already
leaving. Only one such cell is out of order at a time, so a pair-state cell
written while the row of an earlier one is still ahead of the queue's head
is sent in order.

3.2 Receive transfer
--------------------

The partition sends to the top only data cells and pair-state cells whose
CRC is good. A cell with a bad CRC, an idle cell or a heartbeat cell is not
sent. A cell is eight words on eight consecutive cycles with ``rx_valid``
high, ``rx_start`` on word 0 and ``rx_end`` on word 7. Cells may follow back
to back. The ``crc`` field of the header word is passed unchanged.

3.3 Configuration bus
---------------------

The top drives one configuration bus per partition. An access is one cycle
with ``cfg_valid`` high. The partition answers every access, read or write,
with exactly one ``cfg_rvalid`` pulse 2 to 4 cycles later (write: the data is
zero). The top issues no new access to a partition before the answer to the
previous one.

4 Cell format
=============

A cell is 512 bits: a 64-bit header word (word 0) and seven payload words
(words 1 to 7). On the host links and in the plane queues, word k occupies
bits ``64k+63:64k`` of the 512-bit cell. The header fields are given in the
following table.

=======  ==========  =======  ================================================
Bits     Field       Written  Meaning
=======  ==========  =======  ================================================
63:61    ``type``    TM, FIA  cell type (table below)
60:56    ``dest``    TM       destination FIA
55:51    ``src``     FIA      source FIA, the ``SOURCE_ID`` register
50:42    ``seq``     FIA      per-destination sequence number, modulo 512
41:34    ``credit``  FIA      sender's release count for cells from ``dest``, modulo 256
33:32    ``tm``      TM       carried unchanged
31:0     ``crc``     FIA      CRC-32 of the cell with this field zero
=======  ==========  =======  ================================================

The cell types are given in the following table.

======  ==============  =================================================
Code    Type            Use
======  ==============  =================================================
0       idle            link filler, all bits but ``crc`` zero
1       data            TM traffic, resequenced per source
2       control         configuration, host links only
3       pair state      16 pair-state messages, between FIAs
4       heartbeat       slot 0 of every frame, between partition and plane
5 to 7  reserved        not used
======  ==============  =================================================

On ``host_in``, every type but 1 and 2 is dropped and counted as bad type,
and no credit is returned.

On ingress, the FIA keeps ``type``, ``dest``, ``tm`` and the payload, and
writes ``src``, ``seq`` and ``credit``. The ``crc`` field of an ingress cell
is ignored. On egress, a data cell is delivered as it was received from the
plane, ``crc`` included.

4.1 CRC
-------

The CRC is CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final inversion), over the 64 bytes of the cell with the
``crc`` field zero. Byte ``8k+b`` is bits ``8b+7:8b`` of word k, and bytes
are taken in order. This is the value that ``zlib.crc32`` gives on those 64
bytes. The result is written to bits 31:0 of word 0.

4.2 Pair-state cell
-------------------

A pair-state cell has ``type`` 3, ``src`` the sender, and ``dest``, ``seq``,
``credit`` and ``tm`` zero. Its 448 payload bits hold 16 messages of 28 bits.
Message m occupies payload bits ``28m+27:28m``, where payload bit 0 is bit 0
of word 1 and payload bit 64j+i is bit i of word j+1. The message fields are
given in the following table.

=======  =============  ==========================================================
Bits     Field          Meaning
=======  =============  ==========================================================
0        ``valid``      message present
1        ``req``        restart request
2        ``ack``        restart acknowledge
7:3      ``peer``       sent: the destination FIA; received: the sending FIA
15:8     ``count``      release count for cells from ``peer``, modulo 256
24:16    ``next_seq``   sender's next sequence number toward ``peer``
25       ``confirm``    restart confirm
27:26    reserved       zero
=======  =============  ==========================================================

A message with ``req``, ``ack`` or ``confirm`` set is a restart message, and
its bits 24:8 hold the 17-bit restart number instead of ``count`` and
``next_seq``. A message never has more than one of them set. The switch
plane delivers each message to its ``peer`` and writes the sender's number
into ``peer``, packing up to 16 messages into a pair-state cell toward each
FIA. Other bits are carried unchanged. A received message is applied alone,
whatever cell it came in, in order from message 0. A message without
``valid``, or with more than one of ``req``, ``ack`` and ``confirm`` set, is
skipped.

The FIA gathers one pair-state cell at a time. Messages enter at message 15
and move down, so a cell holds its oldest message in the lowest valid slot,
and a cell sent with fewer than 16 messages has its messages in the upper
slots and zeros below. One peer can appear in several messages of one cell,
each with the count of its time, and the last one carries the newest. Seen
at the SerDes ports, a pair-state cell is started when its first message is
placed and leaves its plane queue as the next cell, as given in the
following table.

======================================  ==========================================================
Cell holds                              Pair-state cell offered to the spray
======================================  ==========================================================
16 messages                             on the cycle after the sixteenth
fewer, no restart message               256 cycles after the first message was placed
fewer, with a restart message           32 cycles after the first message was placed, or at once
                                        if a restart message enters later than that
======================================  ==========================================================

No message is gathered while a cell waits for the spray. A peer is visited
once every 32 cycles, so a message that falls due waits up to 32 cycles for
its place. Restart requests are repeated every ``PS_ROTATE_TIME`` and the
other rules of message timing are given in the specification, section 2.8.

4.3 Control cell
----------------

A control cell has ``type`` 2 and carries one register access. It enters on
``host_in`` and is never sent to a plane. Word 1 holds the request, as given
in the following table. Other words are ignored.

=======  ===========  =================================================
Bits     Field        Meaning
=======  ===========  =================================================
1:0      ``op``       0 no operation, 1 write, 2 read, 3 reserved
15:8     ``tag``      returned unchanged
31:16    ``addr``     register byte address (section 6)
63:32    ``wdata``    write data
=======  ===========  =================================================

Every control cell is answered by one control cell on ``host_out``, in the
order the requests were accepted. The answer has ``type`` 2, ``src`` the
``SOURCE_ID`` register, other header fields zero, and word 1 as given in the
following table. Words 2 to 7 are zero.

=======  ===========  =================================================
Bits     Field        Meaning
=======  ===========  =================================================
1:0      ``op``       the request's
3:2      ``status``   0 done, 1 no such register, 2 reserved op
15:8     ``tag``      the request's
31:16    ``addr``     the request's
63:32    ``rdata``    read data, the value written for a write, else 0
=======  ===========  =================================================

5 Link format
=============

The partition sends one 256-bit word per ``link_clk`` cycle on
``serdes_tx_data``. It holds four cell words, word k of the four in bits
``64k+63:64k``, the earliest in bits 63:0. A cell is two link words. The
receive side uses the same order on ``serdes_rx_data``.

5.1 Frame
---------

A frame is 32 cell slots, 64 link words. Slot 0 holds the heartbeat, slots 1
to 31 hold data, pair-state or idle cells. The heartbeat cell is
given in the following table.

=======  =================================================================
Word     Content
=======  =================================================================
0        frame marker ``64'hC3A5_96F0_0F69_5A3C``, not scrambled
1        bits 47:0 the stamp (``time_in`` when word 0 left the partition's
         transmit register), bits 63:48 zero
2 to 6   zero
7        bits 31:0 CRC-32 over words 1 to 7 as 56 bytes with these bits zero
         (byte order as in section 4.1), bits 63:32 zero
=======  =================================================================

The marker's top bits read as type 6, so it is never taken for a cell
header.

5.2 Scrambler
-------------

Every word but the frame marker is scrambled by an additive scrambler, XOR
with the output of the generator ``x^58 + x^39 + 1``. The generator's state
S[57:0] is set to all ones at the frame marker. For each bit i of a word,
from 0 to 63, the generator computes ``p = S[57] ^ S[38]``, the bit sent is
``d[i] ^ p``, and S becomes ``{S[56:0], p}``. The marker itself does not
advance the generator. The descrambler is the same function.

5.3 Receive alignment
---------------------

The receiver looks for the marker in bits 63:0 of each link word. It locks
after three markers found 64 link words apart, and while locked it expects a
marker every 64 link words. Four missed markers in a row lose lock. While not
locked, nothing is sent to the top. Once locked, the word after a marker
starts the descrambler, and slots are delimited from the marker. Cell words
that scramble to the marker in bits 63:0 of a link word, in the same slot of
three frames, can make a hunting receiver lock on them.

5.4 Heartbeat latency
---------------------

On a heartbeat with a good CRC, ``hb_latency`` is ``time_in`` at the cycle in
which the marker word leaves the receive aligner, minus the stamp, in ns,
saturated to 65,535, and ``hb_valid`` pulses for one cycle. A stamp later
than the local time gives 0. A heartbeat whose marker is missed while the
receiver is locked is not used and is counted in ``RX_CRC_ERRORS``, as is
one with a bad CRC or with a non-zero bit where section 5.1 gives zero.

6 Register map
==============

Registers are 32 bits wide and read 0 in unused bits. The address space is
given in the following table.

=================  ===================================================
Address            Contents
=================  ===================================================
0x0000 to 0x00FF   top registers and counters
0x1N00 to 0x1NFF   registers of plane N, on its configuration bus
=================  ===================================================

An address that the tables do not list is answered with status 1. A no-op
is answered with status 0 at any address. A write to a read-only register is
answered with status 0 and changes nothing.

6.1 Top registers
-----------------

The top's registers are given in the following table.

=======  ====================  ====  ==========  ====================================================
Addr     Name                  Acc   Reset       Function
=======  ====================  ====  ==========  ====================================================
0x00     ``ID``                RO    0x0F1A0001  design identifier and version
0x04     ``SOURCE_ID``         RW    0           the FIA's own source number, bits 4:0
0x08     ``PLANE_ENABLE``      RW    0xF         bit N: the spray may use plane N
0x0C     ``PLANE_RESET``       RW    0           bit N: plane N in soft reset
0x10     ``FILL_LIMIT``        RW    8           plane queue fill limit in cells, 2 to 56 (note 1)
0x14     ``FILTER_SHIFT``      RW    3           heartbeat filter weight 2^-shift, bits 2:0
0x18     ``DEADLINE_MARGIN``   RW    64          margin added to the deadline in ns, bits 15:0
0x1C     ``PS_IDLE_TIME``      RW    256         pair-state message after this long with no data
                                                 cell in ns, bits 15:0, at least 64 (note 2)
0x20     ``PS_ROTATE_TIME``    RW    1024        pair-state rotation, one peer each this many ns,
                                                 bits 15:0, at least 256 (note 2)
0x24     ``ACKED_PEERS``       RO    0           bit P: peer P has acknowledged the restart
0x40     ``CELLS_IN``          RC    0           data cells accepted on ``host_in``
0x44     ``CELLS_OUT``         RC    0           data cells released on ``host_out``
0x48     ``CELLS_LOST``        RC    0           heads skipped at the deadline
0x4C     ``CELLS_LATE``        RC    0           received cells outside the window (late or duplicate)
0x50     ``CELLS_UNKNOWN``     RC    0           received data cells from an untracked source or one that
                                                 has not acknowledged the FIA's current request
0x54     ``CELLS_DISCARDED``   RC    0           ingress data cells discarded. Toward a peer not
                                                 acknowledged or in the FIA's drain or hold toward it
                                                 (section 8.4), a cell takes no sequence number and
                                                 its credit is returned at once. With no usable
                                                 plane, a cell keeps its sequence number and its
                                                 credit returns once the peer has skipped that
                                                 number at its deadline.
0x58     ``CELLS_FLUSHED``     RC    0           cells lost from a plane queue by its soft reset
0x5C     ``COUNTS_REJECTED``   RC    0           release counts that would take more than is outstanding
0x60     ``BAD_TYPE``          RC    0           ingress cells of a type other than 1 or 2
=======  ====================  ====  ==========  ====================================================

RC counters are 32 bits, saturate at 0xFFFFFFFF, and are cleared by a write
of any value. A read returns the count and does not clear it.

Note 1: ``FILL_LIMIT`` must be 2 to 56. At 1 a plane takes its next
cell only once its queue is empty (specification, section 3.6), so ingress
falls below 15 in 16. Above 56 a delayed release count can be taken as new
credits (specification, section 3.10). The register itself holds 1 to 64. A
write of 0 sets 1, and a write above 64 sets 64.

Note 2: ``PS_ROTATE_TIME`` must be at least 256 and ``PS_IDLE_TIME`` at
least 64. Below them ingress falls below 15 in 16 (specification, section
3.2). At a ``PS_ROTATE_TIME`` of 32 or less the restart exchange does not
end: while a hold waits for its confirm, the acknowledge is due again at
every rotation tick, and an acknowledge due on a visit goes ahead of a
confirm owed to the same peer, so the FIA's exchange with its own number
holds for good and every data cell toward its own source number is
discarded.

6.2 Plane registers
-------------------

Each plane's registers are given in the following table, at offset
``0x1N00``.

=======  ====================  ====  ========  ====================================================
Offset   Name                  Acc   Reset     Function
=======  ====================  ====  ========  ====================================================
0x00     ``PLANE_STATUS``      RO    0         bit 0 receive locked, bit 1 soft reset active
0x04     ``TX_CELLS``          RC    0         data and pair-state cells picked for a link slot,
                                                 one for each ``tx_pull`` pulse (note 3)
0x08     ``RX_CELLS``          RC    0         data and pair-state cells received with a good CRC
0x0C     ``RX_CRC_ERRORS``     RC    0         heartbeats not used (section 5.4) and cells
                                               received with a bad CRC. Idle cells are not
                                               checked.
0x10     ``LOCK_LOSSES``       RC    0         lock losses after four missed markers. A receive
                                               reset or plane soft reset is not counted.
0x14     ``HB_LATENCY``        RO    0         last heartbeat latency, ns
=======  ====================  ====  ========  ====================================================

Note 3: ``TX_CELLS`` counts a cell when it is picked, before it has left on
the link. A cell that a plane reset cuts off is therefore counted. The
partition registers ``plane_rst``, so the framer can still pick a cell, and
pulse ``tx_pull``, on the first two ``core_clk`` edges at which ``plane_rst``
is high, and that cell is counted although it never leaves whole. No later
``tx_pull`` pulse comes while ``plane_rst`` stays high. The plane queue holds
its credit count at 2 while ``plane_rst`` is high, so these pulses free no
credit. After a plane reset, ``TX_CELLS`` has therefore counted every
``tx_pull`` pulse since the last clear or ``rst_n``.

7 Reset behaviour at the ports
==============================

The resets are given in the following table, as seen at the ports.

======================  ===============================================================
Reset                   Seen at the ports
======================  ===============================================================
``rst_n``               ``host_in_ready``, ``host_out_valid`` and ``host_credit_valid``
                        low until the host ports open after the first ``sync_in``
                        pulse that follows the release (section 7.1);
                        ``serdesN_tx_data`` zero from the moment ``rst_n`` falls,
                        without waiting for a ``serdesN_tx_clk`` rise, and until the
                        link logic leaves reset, then whole frames of idle cells,
                        the first non-zero word a frame marker; restart requests to
                        every peer 2,048 cycles after the release (section 8.4)
``serdesN_rx_rst_n``    plane N loses lock, drops a partial cell, relocks at the
                        third marker after the release
``PLANE_RESET`` bit N   plane N sends zero words and receives nothing; its queue empties
                        and the spray skips it; with every bit set, ingress cells are
                        discarded and counted, and control cells are still answered
======================  ===============================================================

A pulse on ``serdesN_rx_rst_n`` must include at least one rising edge of
``serdesN_rx_clk``, because the write side of the receive FIFO clears its
pointers on that clock. ``serdesN_rx_clk`` may stop while its link is down,
provided ``serdesN_rx_rst_n`` is pulsed after it runs again.

A write to ``PLANE_RESET`` takes effect on the cycle after the control
cell's write. The first ingress cell accepted after the bit is cleared may go
to that plane.

7.1 Divider alignment
---------------------

Let edge 0 be the ``core_clk`` edge that samples ``sync_in`` high at the
port. The host divider takes its aligned phase on edge 3, and ``host_clk``
rises on edge 5 and every second edge after that. After the first pulse
that follows the release of ``rst_n``, the host ports open on the
``host_clk`` edge at edge 7, where ``host_in_ready`` rises, and the TM
must wait for ``host_in_ready``. In a zero-delay simulation in which
``host_clk`` also rises on edge 3, the ``host_clk`` registers take the
alignment on that edge, and the ports open on edge 5.

A link divider that is out of phase holds its count at the next frame
boundary, within 256 cycles of the pulse, so that no frame is cut. A
partition in soft reset has no frame, so its divider holds at once and is
aligned within 3 cycles of edge 3. All four partitions see the pulse on the
same edge and run their frames in step, so they realign on the same edge. A
divided cycle is only ever stretched, never shortened. Pulses must be at
least 512 cycles apart, because a pulse that comes while a link divider is
holding for the previous one restarts the hold. For such pulses a cycle is
stretched by at most 3 cycles.

8 Requests that meet
====================

8.1 Quarter writes on one SRAM
------------------------------

Up to four planes can complete a quarter cell for one resequencing SRAM on
one cycle. One is written per cycle, in rotation starting from the plane
after the last one served, so a quarter waits at most 3 cycles. The order is
not visible at the ports.

8.2 Release read against a write
--------------------------------

A write to a resequencing SRAM takes the cycle, and a release read of that
SRAM waits for the next cycle in which no write is pending. A cell whose last
quarter is written on cycle t can be read from cycle t+1.

8.3 Pair-state update against a header read
-------------------------------------------

A release count that changes on the cycle in which a header's ``credit``
field or a pair-state message reads it gives the old value. The next cell or
message carries the new one. The count that the FIA books as sent to a peer
is the value the header or message carried. Counts are absolute, so neither
order loses a credit.

8.4 Restart exchange
--------------------

The exchange rests on a bound on plane transit: no copy of a cell, count or
message lives in the fabric longer than 1,024 ns. Times below are in
``core_clk`` cycles. The listen time is exact, the drain is counted in
phases of 512 cycles, so it is a range of one phase, and the hold is counted
in half phases of 256 cycles, so it is a range of 256 cycles.

1. After ``rst_n`` the FIA takes a 17-bit restart number from
   ``time_in[20:4]`` as sampled at the port on the second ``core_clk`` edge
   after ``rst_n`` rises. For 2,048 cycles it ignores every received cell
   and message, so that nothing sent before the reset reaches the new
   session. Data cells received then are dropped and counted in
   ``CELLS_UNKNOWN``.
2. It then sends every peer a request with that number, repeated on each
   tick of a free-running timer of period ``PS_ROTATE_TIME`` until that
   peer acknowledges the same number, so the first repeat may come sooner.
   The FIA does not wait for a write of ``SOURCE_ID``, and the requests
   carry it in ``src``, so ``SOURCE_ID`` must be written within the first
   2,048 cycles.
3. A peer acts on a request once for each number from a source. It clears
   its window for that source, sets the head to 0, sets its own sequence
   number toward the source to 0, and returns to the TM every credit
   outstanding toward it. It then drains for 1,024 to 1,536 cycles, sending
   that source nothing but restart messages, and only then answers with an
   acknowledge of that number. It then holds data cells and counts toward
   the source until two conditions are met: the spray took the pair-state
   cell carrying the first acknowledge 513 to 768 cycles before, and a
   confirm of that number has arrived from the source. The hold ends on the
   peer's next visit of the source after both, within 40 cycles, so with the
   confirm back in time it ends at most 1,024 cycles after that cell was
   taken. While it holds without a confirm, the peer repeats the acknowledge
   on each tick of the ``PS_ROTATE_TIME`` timer.
4. A repeated request is answered with an acknowledge, at once or at the end
   of the drain. The FIA answers every acknowledge of its own current
   number, the first and each repeat, with a confirm of that number. A
   confirm is never answered. An acknowledge of another number is ignored,
   and a second one of the same number changes no state. A confirm of
   another number than the one acted on is ignored.
5. The FIA takes cells and next sequence numbers from a source only once that
   source has acknowledged the FIA's own current request. A received cell
   from any other source is dropped and counted in ``CELLS_UNKNOWN``.
6. The FIA sends a peer no data cell until that peer has acknowledged, nor
   while it drains or holds toward it. Ingress cells for such a peer are
   discarded, counted in ``CELLS_DISCARDED``, and their credit is returned to
   the TM at once.

A peer therefore sends the FIA no data cell before the FIA has taken its
acknowledge. An acknowledge lost on the way (dropped at the FIA's unpack,
discarded by the peer's spray with no usable plane, flushed by a
``PLANE_RESET``, or cut by a CRC error on a link) costs no data cell, since
it is repeated until a confirm comes back. A lost confirm is made good by the
next repeated acknowledge.

Two resets of one FIA whose ``time_in[20:4]`` happen to match are not told
apart by its peers, so the time bus must not be reset with the FIA.

8.5 Control write against a counter update
------------------------------------------

A write to a counter on the cycle in which it counts an event sets it to the
event's increment, so no event is lost. A write to ``PLANE_RESET`` on the
cycle in which the spray picks that plane is seen by the spray on the next
cycle; the picked cell is flushed with the queue and counted.

8.6 Credit observations from several planes
-------------------------------------------

Release counts from a peer can arrive on several planes in one cycle. They
are applied one at a time in plane order. A count that would return more
credits than are outstanding is discarded and counted in
``COUNTS_REJECTED``. Since counts are absolute, the order is free.

8.7 Pair-state cells from several planes
----------------------------------------

The top unpacks one received pair-state cell at a time, one message a cycle.
A pair-state cell whose word 0 arrives while another is still being
unpacked, until its sixteenth message has been taken, is dropped and not
counted. When pair-state cells start on several planes in one cycle, the
lowest plane's is taken. The order is free, since counts are absolute,
requests repeat until acknowledged and acknowledges until confirmed
(section 8.4).
