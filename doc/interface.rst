===============================
Cairns-CQF interface reference
===============================

Cairns-CQF is the cyclic queuing and forwarding engine of an eight-port
25G TSN bridge. This document gives what is seen at its ports and
registers: the top level ``cqf_top`` as it is integrated on the chip, the
port partition ``cqf_port`` as the top instantiates it, the ring packet and
every register. Behaviour behind the ports (bins, pipelines, memories) is
in the specification, which this document does not repeat.

1. Conventions
==============

Every bus is little-endian. Byte ``i`` of a 64-bit MAC word is on bits
``8*i+7 : 8*i``, and word ``w`` of a 512-bit cell is on bits
``64*w+63 : 64*w``. A frame's first byte is its destination address' first
octet, in lane 0 of its first word. Registers are 32 bits wide, addressed
by word. Resets are active low and asserted asynchronously.

A transfer on a valid and ready pair takes place at each rising clock edge
at which both are high. Valid and its data stay stable until the transfer.

2. Top level ports
==================

The ports of ``cqf_top`` are listed below. Each MAC group is repeated for
N = 0 to 7.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - \-
     - engine clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - engine reset, synchronized inside
   * - ``time_ns``
     - in
     - 64
     - ``core_clk``
     - chip time in nanoseconds, monotonic
   * - ``ring_clk``
     - in
     - 1
     - \-
     - configuration ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, synchronized inside
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring packet words from the host
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring packet words back to the host
   * - ``macN_rx_clk``
     - in
     - 1
     - \-
     - receive clock from the SerDes, 390.625 MHz +- 100 ppm
   * - ``macN_rx_rst_n``
     - in
     - 1
     - async
     - receive reset of port N
   * - ``macN_rx_valid``, ``macN_rx_data``, ``macN_rx_ctrl``
     - in
     - 1, 64, 8
     - ``macN_rx_clk``
     - receive words from MAC N
   * - ``macN_tx_clk``
     - in
     - 1
     - \-
     - transmit clock, 390.625 MHz
   * - ``macN_tx_rst_n``
     - in
     - 1
     - async
     - transmit reset of port N
   * - ``macN_tx_valid``, ``macN_tx_data``, ``macN_tx_ctrl``
     - out
     - 1, 64, 8
     - ``macN_tx_clk``
     - transmit words to MAC N
   * - ``macN_tx_ready``
     - in
     - 1
     - ``macN_tx_clk``
     - MAC N takes a word
   * - ``scan_en``
     - in
     - 1
     - \-
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35, 35
     - \-
     - scan chains, see section 7

3. MAC word format
==================

Receive and transmit words share one format. The MAC client sends a frame
without preamble and with its FCS, 64 to 1522 bytes, as consecutive words
with valid high. Valid may be low between any two words, inside a frame
too. The control bits are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - SOF
     - first word of a frame
   * - 1
     - EOF
     - last word of a frame
   * - 2
     - ERR
     - with EOF: the MAC found an error (FCS, code); ignored on transmit
   * - 5:3
     - LAST
     - with EOF: valid bytes in the word minus 1, in lanes 0 upward
   * - 7:6
     - \-
     - 0

A word without EOF carries eight valid bytes. A frame of one word has SOF
and EOF set together. Bytes 12 and 13 equal to 0x8100 mark a VLAN tag, whose
VLAN ID is the low 12 bits of bytes 14 and 15 (byte 14 most significant).
An untagged frame has VLAN ID 0 for stream matching.

On receive, a frame is taken as a MAC error and dropped when ERR is set on
its last word, when it is shorter than 64 or longer than 1522 bytes, or
when SOF arrives before its EOF. SOF inside a frame ends the old frame as
an error and starts a new one. A word outside a frame, and every word that
arrives while the receive side is in reset, is discarded and not counted,
so the rest of a frame whose SOF was discarded is not seen at all. A SOF
that finds the receive FIFO completely full is lost in the same way, with
its frame. This needs the core side to stall for more than 7 words, which
the top's enqueue grants exclude.

On transmit, the engine holds ``macN_tx_valid`` and the word until
``macN_tx_ready`` is high. Valid never waits for ready, so a MAC may raise
ready only after it sees valid. Ready may be low for any time. Each transmitted
frame is sent as consecutive transfers, but valid may be low between them.
A frame cut by a core or transmit reset stops without an EOF word, and the
next frame begins with SOF.

4. Cycle schedule
=================

Each port runs its own cycle schedule, on the chip time ``time_ns``. A
port is started by software with a start time S in the future, the index
I (modulo 3) of the transmit cycle that begins at S, a cycle time T, a
receive offset R and a guard window G, committed together by writing RUN.
The commit takes effect 4 core cycles after the PORT_CTRL write. A commit
to a running port stops it at the commit, as RUN = 0 does (section 6.1),
and from then until S its gate stays closed and its bins do not rotate. S
is compared with ``time_ns`` 2 core cycles after the write. A start time
that is not later is rejected. The port is then stopped, even if it was
running, and START_LATE is set. R must lie from -26 ns to T - 26 ns
(Cairns-CQF specification, section 6.2), and outside that range the
schedule is not defined.

``time_ns`` advances by 1 or 2 ns in each ``core_clk`` cycle at 900 MHz. A
step of 4 to 15 ns is counted as 3 ns, so the boundaries of every running
port fall late by the excess until it is committed again. After a step of
16 ns or more, or a step backwards, the schedule is not defined until the
port is committed again.

Transmit cycle m begins at S + (m - I) * T. Bin b drains during transmit
cycle m when m mod 3 = b. Receive cycle k begins at S + R + (k - I) * T,
and a frame whose first word reaches the MAC pins during receive cycle k
goes to bin (k + 2) mod 3 of its egress port. A frame whose first word
reaches the pins within 2 ns of a receive boundary may go to either cycle.
Ports that forward to each other must be given start times that differ by
a whole number of cycle times, with indices that differ by the same number
modulo 3, and one cycle time.

From the commit until S + R a frame belongs to receive cycle I - 1, so that
it can leave with its egress port's next drain of bin (I + 1) mod 3. While
a port is stopped, a frame takes the bin of the port's last receive cycle,
which is bin 0 after a core reset and bin (I + 1) mod 3 from a commit on.
It is charged to its stream's byte count of that last cycle, because no
count is cleared while the port is stopped.

Within a bin, frames from one ingress port leave in their order of arrival,
and frames from different ingress ports leave in the order in which the
top appended them. A frame that is still arriving when its bin starts
draining goes out one cycle late, with the next bin. A frame whose arrival
spans two or more transmit boundaries still leaves whole and once, in the
first or second transmit cycle after the one in which the top appends it,
about 26 ns after its last word (the latency L of the Cairns-CQF
specification, section 6.1). Its order against later frames of its ingress
port is then free.

The transmit gate of port N opens at each transmit boundary. With G above
zero it closes early enough that no frame starts on ``macN_tx_*`` in the
last G nanoseconds of a cycle. With G = 0 it stays open up to the
boundary, and a guard with G + 13 ns equal to or above T keeps it shut. A
frame starts on ``macN_tx_*`` only while the gate is open, and once started
it is sent to its end. Frames of the draining bin that are still waiting
when the next boundary comes are sent in the next cycle ahead of that
cycle's frames, and are counted as overrun.

5. Ring
=======

5.1 Packets
-----------

The ring carries packets of four 16-bit words on consecutive ``ring_clk``
cycles with valid high. The host sends a request on ``ring_in_*`` and
receives the response, or the unanswered request, on ``ring_out_*``. The
host must wait for a packet to come back before it sends the next.

The packet's words are listed below.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:12
     - hop count: the node that serves the request, 0 in a response
   * - 0
     - 11
     - 1 for a write, 0 for a read
   * - 0
     - 10
     - 1 in a response
   * - 0
     - 9:8
     - status in a response: 0 done, 1 node in reset, 2 no such register
   * - 0
     - 7:0
     - tag, returned unchanged
   * - 1
     - 15:0
     - register address, returned unchanged in the response
   * - 2
     - 15:0
     - data bits 15:0: write data, or read data in a response
   * - 3
     - 15:0
     - data bits 31:16

The nodes are, in ring order: hop 0 the top, hops 1 to 4 ``u_port0`` to
``u_port3``, hops 5 to 8 ``u_port7`` to ``u_port4``. A node passes on a
request whose hop count is not zero with the count decremented, and
serves a request whose count is zero: it performs the access and sends on
a response. A response passes every later node unchanged. A request with a
hop count above 8 comes back as a request. A write answers with its write
data, a read with the data read. Register reads have no side effects, and
a write to a read-only register is ignored and answered with status 0.

Each node stores a packet whole before it sends it on. The latencies below
run from the edge at which one node samples word 0 to the edge at which the
next node samples it, in ``ring_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Packet at the node
     - Cycles
   * - passed on
     - 5
   * - request served
     - 9
   * - request refused, core side in reset
     - 6

An access to any node therefore takes about 0.54 us around the nine nodes.

5.2 Access to a node in reset
-----------------------------

A request to a node whose ``core_clk`` side is in reset is answered at once
with status 1 and is not performed, and its data words come back as sent.
A request that is open when the node's core side enters reset is answered
with status 0 when it was performed and with status 1 when it was not,
without exception. A request that finds the node's previous access still
unfinished on the core side is refused in the same way with status 1.
While the node's ``core_clk`` is stopped, a request for it is held at the
node until a ring reset.

A packet that is cut by a ring reset, at this node or an earlier one, is
shorter than four words and is dropped, so the host gets no answer and
must send the request again. The nodes leave a ring reset at the third
``ring_clk`` edge after ``ring_rst_n`` rises, two edges in the reset
synchronizer (Cairns-CQF specification, section 8) and one in the register
that drives every node. Word 0 of a packet is taken at the fourth edge at
the earliest, and a packet begun before it is lost and must be sent again.
A ring reset does not withdraw an access that the node has already passed
to its core side. That access is performed exactly once and its result is
discarded. After either reset ends, the first request is served normally:
no earlier access is performed again, and no response carries data of an
earlier access.

6. Registers
============

Bits outside a register's fields read as 0 and are ignored on write.

6.1 Top node (hop 0)
--------------------

The top's registers are listed below. Port registers repeat at
``0x100 + 0x20 * N``. Counters are 32 bits, wrap, and clear on a core
reset. Unlisted addresses answer with status 2.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - R
     - 0x43514601
     - block identifier
   * - 0x001
     - FREE_CELLS
     - R
     - 2048
     - cells on the free lists, bits 11:0
   * - 0x002
     - ENGINE_STATUS
     - R
     - 0
     - bit 0: free lists initialized after reset
   * - +0x00
     - PORT_CTRL
     - RW
     - 0
     - bit 0 RUN: writing 1 commits START, START_INDEX, CYCLE_TIME,
       RX_OFFSET and GUARD; writing 0 stops the port's schedule. Bit 0
       reads back the value last written, also after a start rejected as
       late.
   * - +0x01, +0x02
     - START_LO, START_HI
     - RW
     - 0
     - start time S in ns, bits 31:0 and 63:32
   * - +0x03
     - START_INDEX
     - RW
     - 0
     - bits 1:0, the index I of the cycle that begins at S, 0 to 2
   * - +0x04
     - CYCLE_TIME
     - RW
     - 1200
     - bits 23:0, T in ns
   * - +0x05
     - RX_OFFSET
     - RW
     - 0
     - signed R in ns
   * - +0x06
     - GUARD
     - RW
     - 0
     - bits 23:0, G in ns
   * - +0x07
     - CELL_CAP
     - RW
     - 256
     - bits 11:0, most cells that egress port N may hold
   * - +0x08
     - PORT_STATUS
     - R
     - 0
     - bit 0 running, bit 1 start pending, bit 2 START_LATE (cleared by the
       next commit)
   * - +0x09
     - CELLS_HELD
     - R
     - 0
     - bits 11:0, cells now charged to egress port N, without the cells
       already read into the partition (up to four in its transmit buffer
       and the words in its transmit FIFO)
   * - +0x10
     - OVERRUN_CELLS
     - R
     - 0
     - cells carried into the next cycle at a boundary of port N
   * - +0x11
     - DROP_OVER_CAP
     - R
     - 0
     - frames to egress port N discarded at the cell cap, also when the
       partition later drops the frame for its own cause
   * - +0x12
     - DROP_NO_CELL
     - R
     - 0
     - frames from ingress port N discarded for lack of a free cell, also
       when the partition later drops the frame for its own cause

The schedule registers are read by the timer only at a commit, so a write
to them while the port runs changes nothing until the next commit. A port
is stopped by writing RUN = 0 and, until its new start, by a commit.
Stopping a port closes its gate and stops its rotations, but the frame that
the top has begun to read is read to its end. If that frame has not started
on the MAC, the partition sends it once the gate opens again. Frames
already in its bins stay there and drain after the next start, and frames
that reach its bins during the stop drain in their own bin's cycle. At the
first boundary after a stop or a commit, the cells that the bin draining at
the stop still held then and that have not been read go ahead of the new
draining bin and are counted in OVERRUN_CELLS, unless that bin is the new
draining bin itself (Cairns-CQF specification, section 5.2). Frames can leave in a different
order across a stop and restart, and each still leaves whole and once. The
top node registers its status and event inputs, so its counters and status
bits lag the engine by one core cycle.

6.2 Partition node (hops 1 to 8)
--------------------------------

The partition's registers are listed below. Stream entry e, for e from 0
to STREAM_ENTRIES - 1 (7), is at ``0x100 + 4 * e``. Unlisted addresses,
those of entries 8 to 15 among them, answer with status 2.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - R
     - 0x43515001
     - partition identifier
   * - 0x001
     - PORT_INFO
     - R
     - \-
     - bits 5:0 STREAM_ENTRIES (8); bit 8 receive side in reset, bit 9
       transmit side in reset
   * - 0x010
     - RX_FRAMES
     - R
     - 0
     - frames received (SOF words)
   * - 0x011
     - FWD_FRAMES
     - R
     - 0
     - frames sent to the top without a drop mark
   * - 0x012
     - DROP_NO_MATCH
     - R
     - 0
     - frames that matched no valid stream entry
   * - 0x013
     - DROP_MAC_ERROR
     - R
     - 0
     - frames with a MAC error (section 3)
   * - 0x014
     - DROP_OVER_BUDGET
     - R
     - 0
     - frames over their stream's budget
   * - 0x015
     - DROP_TRUNCATED
     - R
     - 0
     - frames cut by a full receive FIFO or a receive reset
   * - 0x016
     - TX_FRAMES
     - R
     - 0
     - frames that passed the bin check into the transmit FIFO
   * - 0x017
     - DROP_TAG
     - R
     - 0
     - frames dropped by the bin check at frame start
   * - 0x018
     - DROP_TX_RESET
     - R
     - 0
     - frames lost to a transmit reset, each once: frames in the cell
       buffer, frames whose words are in the transmit FIFO and the frame
       begun on the MAC. A frame whose first word was written toward the
       MAC is also counted in TX_FRAMES.
   * - +0
     - STREAM_DA_LO
     - RW
     - 0
     - destination address bits 31:0 (address byte 5 in bits 7:0)
   * - +1
     - STREAM_DA_HI
     - RW
     - 0
     - bits 15:0, destination address bits 47:32 (byte 0 in bits 15:8)
   * - +2
     - STREAM_MATCH
     - RW
     - 0
     - bits 11:0 VLAN ID, bits 18:16 egress port, bit 31 valid
   * - +3
     - STREAM_BUDGET
     - RW
     - 0
     - bits 23:0, budget per receive cycle in wire bytes; writing it
       commits the entry

Writes to words +0 to +2 of an entry go to one staging register set,
shared by all entries, and take effect together with the next write of a
word +3, which commits the staged words to that entry. Software must
therefore write words +0 to +3 of one entry before it starts another.
Reads return the committed entry. A frame uses the entry as it stood in
the compare cycle, one core cycle after the edge that captures the frame's
bin (section 8.1), and a commit does not clear the stream's byte counters.

A frame that is dropped for several reasons is counted once, under the
first of: truncated, MAC error, no match, over budget.

A frame is charged its length plus 20 bytes of preamble and gap against its
stream's count for the receive cycle of its first word. It is dropped when
the count would exceed the budget, and is then not charged. A frame
dropped as truncated or for a MAC error is not charged either. A frame
whose last word comes two or more receive boundaries after its first is
still checked against its stream's count of its first word's cycle, which
is kept aside when that cycle's counters are cleared, also while its VLAN
tag has not arrived, and it charges no counter, since that cycle can take
no more frames.

7. Scan
=======

``scan_en`` is 0 in functional mode. In shift mode every clock runs at 100
MHz and ``scan_en`` is 1. Chains are split by clock domain. Chain
``4 * N + d`` of the top is chain d of ``u_portN``, with d = 0 for
``core_clk``, 1 for ``rx_clk``, 2 for ``tx_clk`` and 3 for ``ring_clk``.
Chains 32 and 33 hold the top's own ``core_clk`` registers and chain 34
its ``ring_clk`` registers. Reset synchronizers are on no chain.

8. Partition ports
==================

The ports of ``cqf_port`` are listed below. Its MAC groups, clocks and
resets are those of the top without the ``macN_`` prefix. Its
``core_rst_n`` and ``ring_rst_n`` come from the top's synchronizers and are
synchronous to their clocks.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``enq_valid``
     - out
     - 1
     - a cell is offered to the top
   * - ``enq_data``
     - out
     - 512
     - cell data
   * - ``enq_first``, ``enq_last``
     - out
     - 1, 1
     - first and last cell of the frame
   * - ``enq_bytes``
     - out
     - 6
     - valid bytes in the cell minus 1 (63 for every cell but the last)
   * - ``enq_dest``
     - out
     - 3
     - egress port
   * - ``enq_bin``
     - out
     - 2
     - bin of the frame's receive cycle
   * - ``enq_drop``
     - out
     - 1
     - with ``enq_last``: the frame is to be discarded
   * - ``enq_ready``
     - in
     - 1
     - the top takes the cell offered in this cycle
   * - ``deq_valid``
     - in
     - 1
     - a cell for this port's transmit buffer
   * - ``deq_data``, ``deq_last``, ``deq_bytes``, ``deq_bin``
     - in
     - 512, 1, 6, 2
     - cell, last cell of its frame, bytes minus 1, bin it was read from
   * - ``deq_credit``
     - out
     - 1
     - one pulse per freed transmit buffer slot
   * - ``cyc_rx_start``
     - in
     - 1
     - pulse: a receive cycle begins
   * - ``cyc_rx_bin``
     - in
     - 2
     - bin of the current receive cycle
   * - ``cyc_tx_bin``
     - in
     - 2
     - draining bin
   * - ``cyc_tx_open``
     - in
     - 1
     - transmit gate open
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan chains 0 to 3

Both cell buses are registered at both ends. Every enqueue output of the
partition and ``enq_ready`` of the top are register outputs. A cell is
transferred at each edge at which ``enq_valid`` and ``enq_ready`` are both
high, and the next cell of the port can follow at the next edge with no
gap. ``deq_valid`` may be high in any cycle in which the top holds a credit
for the port, and the port captures the cell in that cycle. After a core
reset the top holds four credits for each port.

8.1 Partition timing
--------------------

A word is parsed at the core edge at which the partition takes it from its
receive FIFO. For a frame's first word this is the edge that captures the
frame's bin from the registered ``cyc_rx_bin``. A frame found bad before
any of its cells has been offered sends nothing, and ``enq_first`` marks
the first cell that is actually sent. The partition's latencies are listed
below. A latency of N core cycles ends at the Nth core edge after the edge
named, which registers the output, so that it can be taken from that edge
on.

.. list-table::
   :header-rows: 1

   * - Event
     - Measured from
     - Latency
   * - frame's bin captured
     - ``rx_clk`` edge that samples SOF at the MAC pins
     - 5.9 to 7.0 ns, one ``rx_clk`` cycle and 3 to 4 core cycles (4 when
       the synchronizer resolves late)
   * - ``cyc_rx_bin`` value taken for the frame
     - the same edge
     - 4.8 to 5.9 ns
   * - stream entry compared
     - edge that captures the bin
     - 1 core cycle
   * - cell offered on ``enq_valid``
     - its eighth word parsed
     - 2 core cycles
   * - first cell offered, at the earliest
     - frame's first word parsed
     - 2 core cycles, 3 when a stream-table write lands in the compare cycle
   * - last cell offered, frame checked against its budget
     - last word parsed
     - 3 core cycles
   * - last cell offered, frame dropped for a MAC error or truncation
     - last word parsed
     - 2 core cycles
   * - first word in the transmit FIFO
     - edge that captures the first cell
     - 1 core cycle
   * - ``mac_tx_valid`` rises, gate open and transmit FIFO empty
     - edge that captures the first cell
     - 6.2 to 8.8 ns
   * - transmit gate follows ``cyc_tx_open``
     - change of ``cyc_tx_open`` at the pin
     - 3.7 to 6.2 ns
