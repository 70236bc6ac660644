========================
Cairns-CQF specification
========================

1. Design
=========

Cairns-CQF is the cyclic queuing and forwarding engine of an eight-port 25G
TSN bridge, built in ASAP7 at 900 MHz (``core_clk``, 1.111 ns). Each port
partition receives frames from its MAC, matches them against its stream
table, polices each stream's bytes per cycle and assigns each frame, by its
arrival time, to one of three cycle bins of its egress port. It packs the
frame into 64-byte cells for the top. The top stores the cells in a shared
buffer of 2,048 cells and chains them into frames and the frames into bins.
At each cycle boundary of an egress port the bins rotate, and the bin that
starts draining is read cell by cell back to that port's partition, which
unpacks the cells and passes them to its MAC while its transmit gate is
open.

The design has two levels. The partition ``cqf_port`` is hardened once and
placed eight times as ``u_port0`` to ``u_port7``. The top ``cqf_top`` holds
the partitions, 32 SRAM macros and the logic of its own units. The planned
size is 29,000 cells for the partition and 80,000 cells for the top's own
logic, set from syntheses of the current RTL (section 3.2).

The ports, the MAC word format, the cycle schedule, the ring packet and the
registers are given in the Cairns-CQF interface reference and are not
repeated here. Bin assignment follows the three-buffer scheme of "Towards a
PAR (or PARs) for Pulsed Queues", section "CQF problems: Link delay: Three
buffers", in which the receive cycle is offset from the transmit cycle by
the link delay.

2. Function
===========

2.1 Receive and classification
------------------------------

``port_rx_mac`` registers the MAC words on ``rx_clk``, delimits frames by
the rules of the Cairns-CQF interface reference, section 3, and writes the
words into the receive FIFO. On ``core_clk``, ``port_rx_parse`` counts the
bytes and extracts the destination address and VLAN ID, and
``port_classify`` matches them against the stream table
(``STREAM_ENTRIES`` = 8, within a planned range of 8 to 32). When several
valid entries match, the lowest-numbered entry is used. The match is known
before the first cell is complete, so a frame that matches no entry is
dropped without sending any cell.

Each stream has two byte counters, selected by the parity of the receive
cycle in which the frame's first word arrived. At ``cyc_rx_start`` only the
counter of the starting cycle is cleared, so a frame that ends after a
receive boundary is still charged to its own cycle. The frame is charged
its length plus 20 bytes of preamble and gap when its last word is parsed.
The budget compare is a 24-bit add and compare in one cycle.

A frame whose last word comes two or more receive boundaries after its
first finds its own cycle's counters cleared for a later cycle. The counts
of every stream entry are kept aside at that clear, because the frame's
match may not be known yet when its header is late, so the frame is still
checked against its own stream's count of its own cycle. Such a frame
charges no counter, because its cycle can take no further frame.

The counter that takes a frame with several faults, and the frames that
are charged against a budget, are given in the Cairns-CQF interface
reference, section 6.2.

2.2 Cycle schedule
------------------

``top_timer`` registers ``time_ns`` once for all ports. In each cycle it
takes the time step from the low four bits of the new value against the
registered one, capped at 3 ns (at 900 MHz the step is 1 or 2 ns). Each
port has two 26-bit down-counters, the distances to its next transmit
boundary and to its next receive boundary, and both are reduced by the step
in every cycle. When a counter is due it is reloaded by adding T to its
short remainder, so the boundaries are exact and do not drift, and the
cycle index advances modulo 3. An index is never derived from a base time
by division, because a 64-bit division does not fit the pipeline and
stepping from a distant base would take millions of cycles before the first
boundary (at T = 1.2 us, a base 10 s in the past is 8.3 million steps).

A port is started by committing S, I, T, R and G together with RUN, as
given in the Cairns-CQF interface reference, section 4. The commit pulse
comes one cycle after the PORT_CTRL write, and it stops the port as RUN = 0
does, so a port that was running stays stopped from the commit to its new
start (section 5.4). Because the ring commits one port at a time, all eight
ports share one commit datapath of two stages. The first registers the
port's settings. The second checks S against the registered time and forms
the first distances. When S is not later, the port remains stopped, even if
it was running, and START_LATE is set. Otherwise the counters are loaded
with the distances to S and to S + R + ``RX_LATENCY_NS``, with index I for
the transmit cycle at S. Until the first receive boundary the receive cycle
is I - 1, and a receive boundary already past at the commit (R negative) is
taken in the first cycle after it.

A start more than 2^23 ns ahead lies in a later epoch of the upper 41 time
bits. The port is then held by a 41-bit epoch compare until the time
reaches the epoch before the start's, and its counters run modulo 2^26
meanwhile, so the distance left when it is released fits them.

A boundary takes effect in the first core cycle whose registered
``time_ns`` is equal to or later than it. The time register takes one
cycle and the compare another, and ``rotate``, the ``cyc_*`` outputs and
``boundary_near`` are registered one cycle after the compare. Ports that
forward to each other have the same cycle time and aligned start times, so
their boundaries fall in the same core cycle and their rotations run in
parallel.

The partition registers ``cyc_rx_bin`` at its input, so a frame takes the
value that the pin holds 4.8 to 5.9 ns after its SOF is sampled at the MAC
pins (Cairns-CQF interface reference, section 8.1). To refer the bin to the
pins, the timer shifts each receive boundary by ``RX_LATENCY_NS`` = 3 ns,
and ``cyc_rx_bin`` changes 2.2 to 3.3 ns after the shifted boundary. A
frame whose SOF is sampled from 0.7 ns before to 1.5 ns after a receive
boundary can therefore take either cycle, which the 2 ns window of the
interface reference, section 4, covers.

2.3 Buffer and cell cap
-----------------------

Frames are stored whole before they join a bin. Each ingress port has one
frame in flight at the top, whose cells are chained as they arrive. At its
last cell the frame is appended to its bin, or to the discard chain when
the last cell carries ``enq_drop``. Section 5 gives the list rules.

An egress port may hold at most CELL_CAP cells (default 256) over its three
bins and the frames in flight that target it. The cap is checked at every
cell. A cell that would exceed it marks its frame discarded, in the same
way as a frame that finds no free cell. The frame's stored cells go to the
discard chain, and its remaining cells are accepted and not written. A
stalled egress port (``mac_tx_ready`` held low, or a stopped ``tx_clk``)
therefore cannot take the buffer from the other seven, and the partitions
are not back-pressured by a full buffer. Section 7 gives the capacity rule
that the caps and budgets must follow.

2.4 Transmit
------------

The top reads cells only from the draining bin of a port and tags each
cell with that bin (``deq_bin``). ``port_tx_cells`` holds up to four cells.
It keeps the bin that drained before the current one in a register, which
after a restart can hold either other bin. At each transmit boundary, in
the cycle in which its registered ``cyc_tx_bin`` changes, it retags the
cells waiting in its buffer with the new draining bin, so leftovers that
wait across two boundaries keep their order. In that cycle the head of the
buffer is checked with the new draining bin, and a cell captured with the
tag of the bin that drained until then is retagged as well. At a frame's
first cell it admits the tag of the draining bin and the tag of the
previous draining bin, which covers cells read just before the boundary
and still on the bus. A frame with any other tag is dropped and counted in
DROP_TAG. The later cells of an admitted frame are not checked.

A frame starts when its first word is offered on ``mac_tx_*``, and it
starts only while the gate is open. The bin check is made on the
``core_clk`` side, and only the open level ``cyc_tx_open`` crosses into
``tx_clk``, through a two-flop synchronizer. The level reaches the pin up
to 3.33 ns after the timer's close point and the ``tx_clk`` gate 3.7 to 6.2
ns after the pin. The timer therefore closes the gate when the transmit
counter reaches G + 10 + 3 ns. The 10 ns lead covers the 9.53 ns of the two
delays, and the compare is made before the step of up to 3 ns is taken, so
the gate closes 0 to 3 ns earlier than the lead requires. With G = 0 the
timer applies no lead. The resulting rules at the MAC pins are given in the
Cairns-CQF interface reference, section 4.

``port_tx_mac`` flips a toggle for each frame whose last word the MAC takes
outside a transmit reset, and the toggle crosses into ``core_clk`` through
a two-flop synchronizer. ``port_tx_cells`` thereby knows how many frames
it has written toward the MAC that have not yet left, and it counts them
when a transmit reset clears the FIFO (section 9.2).

2.5 Drops
---------

The causes of a drop are listed below with the place where each is decided
and its counter (Cairns-CQF interface reference, section 6).

======================  ===========================  ==========================  ==================
Cause                   Decided in                   Cells                       Counter
======================  ===========================  ==========================  ==================
No matching stream      ``port_classify``            none sent                   DROP_NO_MATCH
Truncated               ``port_rx_mac``, FIFO abort  last sent has ``enq_drop``  DROP_TRUNCATED
MAC error               ``port_rx_parse``            last sent has ``enq_drop``  DROP_MAC_ERROR
Over budget             ``port_classify``            last sent has ``enq_drop``  DROP_OVER_BUDGET
Cell cap                ``top_enqueue``, any cell    stored cells discarded      DROP_OVER_CAP
No free cell            ``top_enqueue``, any cell    stored cells discarded      DROP_NO_CELL
Bin check               ``port_tx_cells``            dropped, credits returned   DROP_TAG
Transmit side in reset  ``port_tx_cells``            dropped, credits returned   DROP_TX_RESET
======================  ===========================  ==========================  ==================

When the cap and the lack of a free cell meet at one cell, the frame is
counted at the cap. The last cell of a frame that carries ``enq_drop`` is
not written.

3. Units
========

3.1 Functions
-------------

The partition's units are listed below in data-flow order. All of them but
the MAC registers and the MAC-side FIFO ends run on ``core_clk``.

====================  ==================  ===========================================================
Unit                  Clock               Function
====================  ==================  ===========================================================
``port_rx_mac``       ``rx_clk``          MAC input registers, frame delimiting, receive FIFO write
receive FIFO          ``rx_clk``, core    8 words with control, Gray pointers
``port_rx_parse``     ``core_clk``        frame boundaries, byte count, address and VLAN ID, bin
``port_classify``     ``core_clk``        stream match (two cycles), egress port, byte counters
``port_pack``         ``core_clk``        512-bit cells, two-cell output buffer, enqueue bus
``port_tx_cells``     ``core_clk``        four-cell transmit buffer, tags, credits, unpacking
transmit FIFO         core, ``tx_clk``    16 words with control, Gray pointers
``port_tx_mac``       ``tx_clk``          gate, MAC output registers, ``mac_tx_ready``
``port_ring``         ``ring_clk``, core  ring node, configuration and status registers
====================  ==================  ===========================================================

The top's units are listed below.

=================  =================================================================================
Unit               Function
=================  =================================================================================
``top_timer``      ``time_ns`` register, boundaries and indices per port, gate, start check
``top_enqueue``    enqueue arbiter, frames in flight, cell cap, link writes, append
``top_bufmgr``     eight free lists, allocation away from the read bank, frees, initialization
``top_buffer``     eight banks, column write registers and their merge, 8:1 read mux, read register
``top_linkram``    eight link RAMs, a four-entry write queue per bank, read bypass
``top_qman``       head, tail and count of 24 bins and the discard chain, splice registers, rotation
``top_dequeue``    dequeue arbiter, chain walk, credits, discard walker
``top_ring``       ring node and the port schedule, cap and status registers
=================  =================================================================================

3.2 Size by unit
----------------

The planned size of each level is listed below. The size check of
sign-off counts cells without buffers and ties, and allows 1.5 times the
planned size.

=====================  ========  ========  ==========================================  ========
Level                  Planned   Allowed   Synthesized                                 Run
=====================  ========  ========  ==========================================  ========
``cqf_port``           29,000    43,500    28,791 cells with buffers and ties,         port-08
                                           26,521 without, at 8 stream-table entries
Top, own logic         80,000    120,000   76,210 cells without buffers and ties,      top-16
                                           82,850 with them
=====================  ========  ========  ==========================================  ========

The two planned sizes rest on different counts. The partition's 29,000 was
rounded up from its count with buffers and ties, and the top's 80,000 from
its count without them. They replace the plan's estimates of 22,000 and
18,000 cells. Before the flow ran, a trial synthesis had given 26,800 cells
for the partition at 16 stream-table entries and 52,700 for the top's own
logic with ``top_ring``, and the outlines of section 10 were first derived
from it.

The tables below give each level's cells by unit, counted under each unit
instance of the level's module. The Cells column leaves out buffers and
ties, which have columns of their own, and includes the flops. The row
marked (own) holds the cells of the level's module itself, among them
those of the small units that synthesis flattened into it. Both tables
are written by ``scripts/unit_cells.py`` from the flow's synthesized
netlist (``1_2_yosys.v``), with the last column taken from
``doc/unit_roles.csv``, by this command::

    make unit-cells UNIT_TOP_RUN=top-16 UNIT_PORT_RUN=port-09

The partition's cells by unit are listed below. Its netlist was
synthesized in run port-07, on the RTL of commit ``3c2ea74``, and runs
port-08 and port-09 were built on it.

.. BEGIN unit_cells cqf_port

.. Written by scripts/unit_cells.py from 1_2_yosys.v of cqf_port (run port-09), to be
   regenerated rather than edited.

==========  ==================  ======  =====  =======  ====  ======  =====================================================================
Unit        Module               Cells  Flops  Buffers  Ties  Macros  Cells for
==========  ==================  ======  =====  =======  ====  ======  =====================================================================
u_classify  ``port_classify``    4,521  1,206      420     0       0  stream table of 8 entries, match, byte counters, budget check
u_pack      ``port_pack``        2,758  1,594      124     0       0  cell assembly, two output banks with their pointer copies
u_ring      ``port_ring``        3,041    633      210     1       0  ring node, stream entry staging, status and counter registers
u_rx_fifo   ``cqf_async_fifo``   3,115    636      351     0       0  receive FIFO of 8 words, Gray pointers, reset handshake
u_rx_parse  ``port_rx_parse``      658    143      117     0       0  word register, frame state, length checks, header and bin
u_tx_cells  ``port_tx_cells``    6,279  2,105      454     0       0  four-cell transmit buffer, tags, bin check, unpacking, credits
u_tx_fifo   ``cqf_async_fifo``   5,677  1,181      554     0       0  transmit FIFO of 16 words, Gray pointers, reset handshake
(own)       ``cqf_port``           472    156       37     2       0  MAC registers (``port_rx_mac``, ``port_tx_mac``), reset synchronizers
----------  ------------------  ------  -----  -------  ----  ------  ---------------------------------------------------------------------
Total                           26,521  7,654    2,267     3       0
==========  ==================  ======  =====  =======  ====  ======  =====================================================================

All cells, with buffers and ties: 28,791.

.. END unit_cells cqf_port

The top's cells by unit are listed below, from the netlist of run top-16,
on the RTL of commit ``d0bf839`` with the re-pipelined cell buses of
section 6. The partitions count as macros in it. Before the
re-pipelining (run top-10) the top had 79,081 cells without buffers and
ties, 18,168 of them in ``u_buffer``.

.. BEGIN unit_cells cqf_top

.. Written by scripts/unit_cells.py from 1_2_yosys.v of cqf_top (run top-16), to be
   regenerated rather than edited.

=========  ===============  ======  ======  =======  ====  ======  ======================================================================================
Unit       Module            Cells   Flops  Buffers  Ties  Macros  Cells for
=========  ===============  ======  ======  =======  ====  ======  ======================================================================================
u_buffer   ``top_buffer``   15,883   4,256      913     0      16  write column registers and select copies, OR merges, read mux, four centre read copies
u_bufmgr   ``top_bufmgr``   12,080     982    1,325     1       8  eight free lists, prefetched head words, bank choice, refill
u_dequeue  ``top_dequeue``     711     102       72     0       0  dequeue arbiter, chain walk, credits, discard walker
u_enqueue  ``top_enqueue``   4,638     677      481     0       0  enqueue arbiter, eight frames in flight, cell caps, operation queue
u_linkram  ``top_linkram``   6,947   1,147      719     1       8  eight link RAMs, write queue of four per bank, bypass compares
u_qman     ``top_qman``     12,464   1,434    1,317     2       0  heads, tails and counts of 24 bins and the discard chain, splices
u_ring     ``top_ring``     11,925   2,557      924     1       0  ring node, each port's schedule, cap, status and counter registers
u_timer    ``top_timer``    11,547   1,641      879     0       0  ``time_ns`` register, two boundary counters per port, commit, gates
(own)      ``cqf_top``          15       7        3     2       8  core and ring reset synchronizers, the eight partitions
---------  ---------------  ------  ------  -------  ----  ------  --------------------------------------------------------------------------------------
Total                       76,210  12,803    6,633     7      40
=========  ===============  ======  ======  =======  ====  ======  ======================================================================================

All cells, with buffers and ties: 82,850.

.. END unit_cells cqf_top

4. Memories and word formats
============================

The 32 macros are those of the kit, each behind a wrapper of the project,
as listed below. The fakeregfile models shipped with the platform do not
match the LEF pins, so the project writes its own models from the LEF.

======================  ==================  =====  ======================  ====================================
Memory                  Macro               Count  Wrapper                 Organization
======================  ==================  =====  ======================  ====================================
Shared buffer           fakeram7_256x256    16     ``cqf_sram_256x256``    8 banks of two macros, 256 cells
Link RAM                fakeregfile_128x64  8      ``cqf_rf_128x64``       one per bank, two entries a word
Free list               fakeregfile_64x64   8      ``cqf_rf_64x64``        one per bank, eight indices a word
======================  ==================  =====  ======================  ====================================

The macros have 218 ps clock-to-output and 50 ps setup and hold, with all
pins on the left edge on M4. They come with a typical view only, so a 10%
derate is applied at sign-off, and every figure that depends on their
timing is an estimate. Each wrapper gates its macro's clock with the
enable, because the kit's Liberty charges 1.345 pJ at every clock edge.

A cell address is 11 bits, {bank[2:0], index[7:0]}. A bank is two macros
side by side, each holding 256 bits of the 512-bit cell, so the buffer
holds 2,048 cells (128 KB). One cell write and one cell read take place per
core cycle, in different banks, which gives 460 Gb/s each way.

A link entry describes one cell and is 18 bits in a 32-bit half word, with
bits 31:18 zero. Its fields are listed below.

======  ===========  ==================================================
Bits    Field        Meaning
======  ===========  ==================================================
17:7    next         address of the following cell in the chain
6       last         the cell is the last of its frame
5:0     bytes        valid bytes in the cell minus 1 (63 if not last)
======  ===========  ==================================================

The link RAM of bank b holds the entries of the cells of bank b. It is
addressed by index[7:1], and index[0] selects bits 31:0 (0) or 63:32 (1).
The macro's bit mask selects the half word, and every write replaces the
whole entry. No write changes a single field.

The free list of bank b is a FIFO of 256 indices in 32 words. Index j of a
word is in bits 8j+7:8j. A free is pushed by byte mask into the tail word,
and allocation pops from a prefetched copy of the head word. After a core
reset the lists are filled with indices 0 to 255 in order, 32 words per
bank in parallel. ENGINE_STATUS bit 0 is set when this is done, and the
enqueue accepts no cell before it.

5. Linked lists
===============

5.1 Frames and chains
---------------------

Each ingress port has one frame in flight at the top, holding head, tail,
cell count, egress port, bin and a discard mark. A bin and the discard
chain have head, tail and a count of cells, and a bin also keeps the byte
field of its tail cell. A link entry describes its own cell and points to
the next cell of the chain. The last cell of a frame gets its entry only
when a later frame is appended behind it, so the tail cell of a bin has no
entry, and the walk takes its last flag and bytes from the queue manager.

The list operations are listed below with the link writes that each one
makes. Every link write replaces a whole entry, and one cell makes at most
two.

=============================  ================================================  ========================================
Event                          State change                                      Link writes
=============================  ================================================  ========================================
First cell                     frame opened, head = tail = cell                  none
Further cell                   tail = cell                                       old tail's entry {cell, 0, 63}
Last cell                      frame appended to its bin, bin's tail bytes set   old tail's entry as for a further cell,
                                                                                 bin's old tail entry {head, 1, bytes}
Last cell with ``enq_drop``    cell not written, stored cells to discard chain   discard tail's entry {head, 1, 0}
Cell over cap or no cell       frame marked discarded, stored cells to discard   discard tail's entry {head, 1, 0}
Cell of a discarded frame      accepted, not written                             none
Dequeue issue (D0)             count - 1                                         none
Dequeue entry (D1)             head = next, cell read, freed, charge released    none
Discard walk                   discard head = next, cell freed                   none
Rotation                       roles change, leftovers spliced, re-link          none (splice register)
=============================  ================================================  ========================================

In the append write, head is the frame's first cell and bytes is the
stored byte field of the bin's old tail. Appending to an empty bin or chain
sets its head and makes no link write. Each stored cell is charged to its
frame's egress port (CELLS_HELD) when it is accepted, and the charge is
released when the cell is read or its frame is discarded. A re-link moves a
frame between bins of one port and leaves the charge as it is.

A frame whose bin is draining at the time of its append is appended to the
next filling bin, (draining + 1) mod 3. This covers frames whose first cell
had not reached the top when the bin closed.

5.2 Rotation and re-link
------------------------

At each transmit boundary of egress port p, ``top_qman`` makes the next bin
draining in one cycle, from registered state. Frames left in the old
draining bin are put ahead of the new one and counted in OVERRUN_CELLS. The
new draining bin's head becomes the leftovers' head and its count grows by
theirs. Every frame in flight that targets the bin that has just started
draining is re-linked onto the next filling bin.

The rotation writes no link entry. When there are leftovers and the new
bin is not empty, the leftovers' tail and the new bin's old head are placed
in the splice register of port p. The chain walk compares the splice
register as it compares a queued link write, and the splice is written to
the link RAM through the write queue afterwards. Enqueue operations wait
while any splice register is valid, so the eight registers drain within a
few cycles and long before the next boundary of any port (at least 888 core
cycles later).

The dequeue arbiter does not issue port p in its boundary-compare and
rotation cycles, and no enqueue operation is executed in a cycle in which
any port rotates. A rotation therefore never meets a walk step or an append
of the same bins.

Only the first boundary after a core reset carries no leftovers, because
no bin has drained before it. The first boundary of any later start, after
a stop or a commit, takes the bin that was draining when the port stopped
as the old draining bin. The cells that it held at the stop and that are
not yet read, the rest of a begun frame among them, are put ahead of the
new draining bin and counted in OVERRUN_CELLS as at any boundary, unless
it is itself the new draining bin (a restart on the same bin), whose cells
then simply drain first.

Frames appended to the old draining bin while the port is stopped belong
to a later cycle and stay in that bin. ``top_qman`` counts their cells
and keeps the first one's head and the tail and byte count of the last
cell ahead of it. At the first boundary it splits the chain there: the
part ahead joins the new draining bin, and the old bin keeps the appended
frames, with that head and their count.

While the port is stopped, the walk of its begun frame and an append to the
same bin can fall in one cycle. The bin's count then grows by the appended
cells less the cell read. Where the step reads the bin's last cell, which
has no successor to advance to, the appended frame's first cell becomes the
bin's head. Both sums are prepared from registers, so the late walk issue
only selects between them.

5.3 Operations, link write queues and bypass
--------------------------------------------

The link writes and appends of ``top_enqueue`` pass through an operation
queue of four entries and are executed in order, one operation per cycle.
An operation holds the chain write of a cell and, for a last cell, its
append, so it makes at most two link writes. Operations wait in any
rotation cycle, while any splice register is valid, and while a bank's
write queue lacks room. The room check counts a chain write against its
own bank and an append against the queue of every bank, whether or not the
append writes an entry. This keeps the bin lookup out of the check, at the
cost of an occasional wait of one cycle while the append's own bank still
has room.

Each link RAM has one write port, fed by a four-entry queue in issue order.
Splice registers drain into the queues one per cycle, port 0 first. The
link entry of a walk step is taken from the first of these that holds its
address:

1. the eight splice registers,
2. the four queued writes of its bank, newest first,
3. the entry written at the edge of the read,
4. the link RAM.

The compares are 11-bit matches against the registered read address, made
while the macro reads, so that only the final selection lies in the
chain-walk cycle (section 12.1).

5.4 Dequeue, credits and allocation
-----------------------------------

The dequeue arbiter issues one read per cycle, round robin over the ports.
Port p issues only when all of these hold:

* it is running, or it is in the middle of a frame,
* its draining bin is not empty,
* it holds a credit,
* it is in neither its boundary-compare nor its rotation cycle,
* no cell write has claimed the bank read of its D1 (the read yield below).

A port stopped by RUN = 0 or by a commit therefore finishes the frame it
has begun, and the partition never receives a frame cut by a stop. A frame
that has not started on the MAC waits in the partition until the gate
opens again. A port's chain can be walked one cell per cycle, because the
link read, the bypass compare and the head mux close in one cycle.

A port's credits count free slots of its four-cell transmit buffer. The top
holds four after a core reset, takes one at each issue and gets one back
at each ``deq_credit`` pulse. The transmit FIFO takes a cell as 8 words at
one word per core cycle, and ``tx_clk`` drains a cell in 20.5 ns (18.4 core
cycles). The credit loop (pulse, issue, D0 to D3, capture) takes about 7
cycles, so four credits keep the port busy with a margin and hold the cells
in flight at a boundary.

The buffer manager chooses the bank of each cell write (E2) among the banks
with a prefetched free index, leaving out the bank read of the same cycle.
It keeps its own read flag for each bank, loaded from the D0 issue. The two
candidate banks, the next two in round-robin order with their prefetched
indices, are prepared a cycle ahead for each outcome of the allocation
before them (no cell taken, the first taken, the second taken), and the
registered outcome selects one set. The E2 decision therefore passes only
the compare with the read flags and a select. The free lists, the round
robin and the free-cell count apply an allocation one cycle after it is
made, from that registered outcome, and are read through it, so every value
they give is the one of the current cycle. A cell that finds no bank able
to allocate in its cycle does not wait. It discards its frame, which is
counted in DROP_NO_CELL, so enqueue grants depend only on room in the
operation queue and never on the free lists.

The read yield is decided at the grant (E0). When three or fewer banks can
allocate and a free cell remains, ``read_yield`` is registered from the
grant and no port issues in the next cycle, so no bank read meets the
granted cell's write in E2. Two pops can fall between E0 and E2, and each
removes at most one bank. A grant made with four or more banks able to
allocate therefore still finds one for its write after a read has taken
another, and drops for lack of a cell stay limited to nearly empty free
lists. A bank whose prefetch word is being reloaded cannot allocate for
those 2 cycles, so a frame can be discarded for lack of a cell while a few
free cells remain.

A cell is freed at D1 into the free list of its own bank and is read from
its bank in the same cycle. The earliest it can be written again is the
next cycle.

5.5 Discard chain
-----------------

The discard chain is a 25th queue with head, tail and count. The discard
walker issues only in idle cycles, in which no port issues, and reads the
head entry through the same D0 and D1 stages without a bank read. It needs
a count of two or more, or a count of one with no append to the discard
chain next in the operation queue, so the head is never lost between a walk
step and an append. Its frees therefore never meet a dequeue free. The
discard chain holds no cell charged to an egress port.

6. Pipelines and latencies
==========================

6.1 Enqueue and append latency
------------------------------

The enqueue path is registered at both ends of the cell bus (Cairns-CQF
interface reference, section 8). The top's stages are listed below.

=====  ==============================================================================================
Stage  Work
=====  ==============================================================================================
E0     round robin over the registered valids, registered ``enq_ready`` and select copies, read yield
E1     transfer, cell data through its column's select into the column register
E2     cap check, allocation, bank write from the merged column registers, operation created
E3     operations executed from the queue of four, in order
=====  ==============================================================================================

A port that has been granted is not asked again for 2 cycles, because its
registered valid still belongs to the cell just taken. No combinational
path crosses a partition pin. In E1 the cell runs from the partition's pins
to the column register of its floorplan column, which is placed in the
spine next to the column. In E2 the four column registers are merged by OR
into the write data of every bank (section 10.4). From ``enq_valid`` to the
append takes 4 cycles without contention.

The latency L from a frame's last word at the MAC pins to its append is
built up below. The partition's share is given in the Cairns-CQF interface
reference, section 8.1.

==========================================  ============================
Stage                                       Core cycles
==========================================  ============================
Pin to parse (5.9 to 7.0 ns)                5.3 to 6.3
Last word parsed to last cell offered       3
Last cell offered to append                 4
Without contention, to the next core edge   13 to 14
Arbitration behind the other seven ports    0 to 7
Operation held by a rotation                0 to 1
With contention                             13 to 22 (14.4 to 24.4 ns)
==========================================  ============================

L is taken as 26 ns. Waits for splices after an overrun at another port's
boundary, and for room in a link write queue, are not included.

6.2 Receive offset range
------------------------

The receive offset R is signed and must lie from -L to T - L, with L = 26
ns from section 6.1. A conforming frame ends before its receive cycle does,
at most at S + R + (k + 1 - I) T, and is appended at most L later. With R
no more than T - L the append comes before its bin starts draining, at S +
(k + 2 - I) T. With R no less than -L, a frame that starts in receive cycle
k is appended after its bin stops draining the previous round at S + (k -
I) T. The last word of the shortest frame comes 7 ``rx_clk`` cycles (17.9
ns) after its first, and the earliest append 13 core cycles (14.4 ns) after
that, together more than 26 ns. The range is also a limit of the timer,
because the reload of the receive counter carries only a short remainder. A
link delay outside it is reduced by whole cycle times.

6.3 Dequeue and boundary latency
--------------------------------

The dequeue path has four stages. In D0 the arbiter picks a port,
decrements its bin's count and drives the address to the link RAM of its
bank. The address is the registered head, or the next pointer from the walk
loop when the same queue issued in the previous cycle. In D1 the link
entry, after the bypass of section 5.3, gives the next head, the free and
the release of the cap charge. The bank is read in D1 from D1 registers of
its own, loaded from the D0 issue: a copy of the cell index for each bank
row, placed next to its banks, and a read flag for each bank, which a
discard walk leaves clear. The walk loop therefore does not reach the bank
macros or the allocation. In D2 the bank output passes the 8:1 bank mux
into the read data register at the center of the bank field, and
``deq_valid``, ``deq_last``, ``deq_bytes`` and ``deq_bin`` take one more
register stage to stay in step with it. In D3 registers drive ``deq_*``.
Each of the read data register's four copies drives ``deq_data`` of one
column's two partitions, and the partition captures the cell at the end of
D3.

The steps from a transmit boundary to the first cell in the partition's
transmit FIFO are listed below. Without contention they take 8 core
cycles, which meets the limit of 8 with no margin.

=====  =================================================  ==================
Cycle  Step                                               Unit
=====  =================================================  ==================
1      ``time_ns`` register                               ``top_timer``
2      boundary compare                                   ``top_timer``
3      rotation                                           ``top_qman``
4      D0, issue and link RAM read                        ``top_dequeue``
5      D1, link entry and bank read                       ``top_buffer``
6      D2, bank mux into the read data register           ``top_buffer``
7      D3, ``deq_valid`` and ``deq_data``, capture        ``port_tx_cells``
8      transmit FIFO write                                ``port_tx_cells``
=====  =================================================  ==================

``deq_valid`` rises 6 cycles after the boundary. When all eight ports rotate
in the same cycle, the arbiter issues them one per cycle, and the last
port's ``deq_valid`` comes up to 13 cycles after the boundary.

7. Cycle time and buffer capacity
=================================

Line rate is a MAC word in every ``rx_clk`` cycle within a frame, with 20
bytes of preamble and gap between frames (deficit idle), which is 25 Gb/s
of wire bits. It is the load of the sustained workload. The MAC interface
also allows frames with no gap, one word in every cycle, and that load is
called the word rate here. A 65-byte frame takes nine words and two cells,
the most cells per byte of any frame size, so the bounds are derived for
it. The cycle time range is derived below.

=================================  ==========================================  ===========
Quantity                           Arithmetic                                  Value
=================================  ==========================================  ===========
Longest frame on the wire          (1522 + 20) x 8 bit / 25 Gb/s               493.4 ns
Shortest T                         2 x 493.4 ns                                987 ns
65-byte frame at line rate         (65 + 20) x 8 bit / 25 Gb/s                 27.2 ns
65-byte frame at word rate         9 x 2.56 ns                                 23.04 ns
Cell rate, eight ports             8 x 2 cells / 27.2 ns                       0.588 /ns
Same at word rate                  8 x 2 cells / 23.04 ns                      0.694 /ns
Cells per core cycle               0.588 x 1.111                               0.65
Same at word rate                  0.694 x 1.111                               0.77
=================================  ==========================================  ===========

The guard window must cover the longest frame when frames of all sizes are
allowed, and the open time must still carry one such frame, which gives
the shortest T. Where each egress port forwards the frames of one ingress
port, the buffer holds about 2T of traffic, with one bin filling, one full
and the draining one emptying at the fill rate. At the 1.2 us of the
sustained workload (section 15.2), 65-byte frames then need about 1,412
cells in all (176 per port) at line rate and 1,667 (208 per port) at word
rate.

The caps and budgets must follow a capacity rule. For each egress port p,
let B(p) be the sum of the budgets, in wire bytes per cycle, of every stream
that targets p. A wire byte costs at most 2/85 of a cell (a 65-byte frame),
so the cells of one cycle are at most C(p) = 2 B(p) / 85. Port p holds the
bin that waits to drain, at most C(p) cells, together with the unread cells
of its draining bin and the cells of its filling bin. The rule has three
parts:

1. B(p) x 0.32 ns, the time of a full bin at 25 Gb/s, is at most
   T - G - 25 ns, so the draining bin is read and sent within its cycle
   and leaves no cell behind at the next boundary.
2. CELL_CAP(p) is at least 2 C(p) + E(p), where E(p) is the most cells by
   which the filling bin can run ahead of the reads of the draining bin.
   This gives 2.2 C(p) + 4 when every stream towards p comes from one
   ingress port, and 3 C(p) when two or more ingress ports feed p.
3. The eight caps sum to at most 2,048.

The margins and the longest T are derived below.

=========================================  ==============================================  ============
Quantity                                   Arithmetic                                      Value
=========================================  ==============================================  ============
Boundary to a bin's first word on the MAC  14 x 1.111 ns to the capture with eight ports   25 ns
                                           rotating (section 6.3), + 8.8 ns (interface
                                           reference, section 8.1)
First words of a new cycle, before the     L + 2 ns at R = -L (sections 2.2 and 6.2)       28 ns
transmit boundary
Boundary to the draining bin's first read  13 x 1.111 ns (section 6.3)                     14.4 ns
Cells before the first read, one ingress   0.0868 /ns x (28 + 14.4) ns, two frames         4
port at word rate
Gain of word rate on a drain at 25 Gb/s    1 - 0.0735 / 0.0868                             0.153 C(p)
Cap, one ingress port                      2 C(p) + 0.153 C(p) + 4, rounded up             2.2 C(p) + 4
Cap, two or more ingress ports             2 C(p) + C(p)                                   3 C(p)
Time per cell at a full budget             85 / 2 x 0.32 ns                                13.6 ns
Longest T, one ingress port per egress     25 ns + 13.6 ns x (256 - 4) / 2.2               1.58 us
port
Same, two or more ingress ports            25 ns + 13.6 ns x 256 / 3                       1.19 us
=========================================  ==============================================  ============

Cells of a new receive cycle can reach the top before the draining bin's
first read when R is negative. After that read, the draining bin's cells
leave at no less than 25 Gb/s of wire bytes, 0.0735 cells per ns for
65-byte frames, while one ingress port at word rate fills at up to 0.0868
cells per ns, so the filling bin gains at most 15.3% of C(p) on them. Two or
more ingress ports can fill the bin before the draining bin has been read
at all, which takes a whole C(p). A load in which every frame keeps to its
stream's budget, carries no MAC error and ends within its receive cycle
then finds neither the cap nor an empty free list, as long as every egress
port runs and its MAC takes words at line rate or faster. With the default
cap of 256 the eight caps sum to exactly 2,048.

The longest T is the longest at which every port can still be budgeted at
the full 25 Gb/s of its link, B(p) = (T - 25 ns) / 0.32 ns with G = 0,
within the default cap. It is 1.58 us where each egress port forwards one
ingress port and 1.19 us where two or more ingress ports feed one egress
port. At a longer T the budgets must stay below the link's rate, or the
caps must be moved between ports.

The cap is checked at every cell, and not only at a frame's first cell,
because of cases such as this one. At T = 1.4 us with the default cap,
egress port 0 is stalled holding 240 cells. Eight 1522-byte frames (24
cells each) to port 0 all pass a first-cell check and bring it to 240 + 8 x
24 = 432 cells. At word rate the seven healthy ports need 7 x 2 x 1,400 ns
x 0.0868 = 1,701 cells, so the total of 2,133 exceeds the buffer. With the
check at every cell port 0 stops at 256, and 256 + 1,701 = 1,957 cells fit.

8. Clocks and crossings
=======================

The clocks are listed below. No clock is divided or generated inside the
block.

=============  =====================  =========================  ==========================================
Clock          Period                 Source                     Tree budget
=============  =====================  =========================  ==========================================
``core_clk``   1.111 ns               chip PLL, west edge        595 ps insertion, 100 ps skew (section 11)
``rx_clk``     2.5597 ns (+100 ppm)   SerDes, outer edge         350 ps insertion, 80 ps skew
``tx_clk``     2.56 ns                SerDes transmit PLL        350 ps insertion, 80 ps skew
``ring_clk``   10 ns                  west edge                  not budgeted
=============  =====================  =========================  ==========================================

Every clock pair is asynchronous. Every configuration and status register
is in the ``core_clk`` domain, so a stopped ``rx_clk`` or ``tx_clk`` does
not block the ring. The crossings are listed below. Each synchronizer is a
``cqf_sync`` instance of two flops.

===============================  ===================  =============================================================
Crossing                         Direction            Scheme
===============================  ===================  =============================================================
Receive FIFO, per port           rx to core           8 words, 4-bit Gray pointers synchronized, words behind them
Transmit FIFO, per port          core to tx           16 words, 5-bit Gray pointers synchronized, words behind them
Transmit gate, per port          core to tx           open level synchronized (section 2.4)
FIFO reset, per FIFO             both ways            reset and in-reset levels, clear request (section 9.3)
Receive side in reset            rx to core           synchronized reset level
Transmit side in reset           tx to core           synchronized reset level
Frame sent, per port             tx to core           toggle synchronized (section 2.4)
Ring access, per node            ring to core, back   request and acknowledge toggles, held request and response
Reset inputs                     pin to each domain   ``cqf_reset_sync``, asserted at once, released after 2 edges
===============================  ===================  =============================================================

``core_rst_n`` and ``ring_rst_n`` are synchronized once at the top and reach
the partitions as synchronous resets. Each partition registers
``core_rst_n`` once more at its pin, to keep the wire from the west column
off its functional paths, and the top's own units take the same extra
stage, so every level leaves reset in the same cycle. ``time_ns`` is synchronous to
``core_clk`` and is not a crossing.

9. Resets
=========

9.1 Rules
---------

Each reset input is synchronized in its own domain, and the logic of each
domain uses the synchronized reset synchronously. No interface accepts a
transfer while the logic behind it is in reset. Each side of a port FIFO
holds, with its pointer cleared, while the other side is in reset, and it
aborts the frame in progress. A side that leaves reset clears the FIFO with
the far side through the request of section 9.3, so it stays in reset
indefinitely while the far clock is stopped. The ring handshake toggles are
never cleared and are realigned only by the core side (section 9.4), so no
access is performed twice or answered with the data of an earlier one.

9.2 Reset of one domain alone
-----------------------------

What a reset of each domain alone does is listed below. Traffic of the
other ports and domains continues.

==================  ============================================================================================
Reset               Effect
==================  ============================================================================================
``core_rst_n``      All ``core_clk`` logic of the top and partitions resets: bins, frames in flight, stream
                    tables, schedules (stopped), counters, four credits per port. Stored frames are lost. The
                    free lists are refilled before ``enq_ready`` rises. The MAC-clock sides of the FIFOs hold
                    and abort their frames, and the core side of each FIFO stays in reset until its clear
                    request is answered (section 9.3). Until the reset has crossed into ``tx_clk`` a transmit
                    side can still start a frame, which is then cut. Ring requests are answered with status 1
                    while the reset lasts.
``macN_rx_rst_n``   The receive side of port N discards every word. The core side of its receive FIFO holds,
                    ends the frame in progress as truncated and clears its pointer, and the words still in the
                    FIFO are discarded. A frame whose last word was sampled at the pins less than 5.9 ns before
                    the reset (7.0 ns from pin to parse, less the 1.1 ns in which the reset cannot yet hold the
                    core side) can therefore be counted as truncated, and an earlier one too while the core side
                    waits for the top. A frame whose SOF was still in the FIFO is not seen. PORT_INFO bit 8 is
                    set.
``macN_tx_rst_n``   ``macN_tx_valid`` falls at the first ``tx_clk`` edge after the reset is asserted, so a word
                    offered then can still be taken at that edge, also at the first edge after a stopped
                    ``tx_clk`` returns. The frame on the MAC is cut. The core side of the transmit FIFO holds,
                    clears its pointer and drops the frame in progress. Every frame lost to the reset is
                    counted once in DROP_TX_RESET. Frames in the cell buffer, the one in progress among them,
                    are counted as they are dropped, with their credits returned, so the port's bins keep
                    draining. Frames written toward the MAC whose last word the MAC has not taken outside the
                    reset are counted once the hold has lasted 7 core cycles, one per core cycle after the cell
                    buffer's own drops. PORT_INFO bit 9 is set.
``ring_rst_n``      The ring side of every node resets. Packets on the ring are lost, and ``ring_out_valid``
                    is low. Registers keep their values. The request toggles keep theirs too, so an access
                    already open finishes on the core side once and its result is discarded.
==================  ============================================================================================

9.3 FIFO reset handshake
------------------------

Each side of a port FIFO has its own reset synchronizer and drives an
in-reset level. The other side holds while it sees either of them. The
synchronizer asserts without a clock, so the far side follows at once, even
while the near side's clock is stopped. The far side takes the reset as
present for one far cycle more after it ends, because the in-reset level
can rise only one near cycle before the reset ends and the two cross in
separate synchronizers.

When the reset of a side ends, that side clears the FIFO with a four-phase
request to the far side, in the steps below.

1. It waits until the far side has withdrawn its answer to any earlier
   request, so a stale answer is never taken.
2. It raises its request. The far side answers only while it holds with
   its pointer at zero.
3. On the answer it clears its own pointer and keeps it at zero for longer
   than one far clock period, so that the far side has sampled zero before
   it sees this side leave reset.
4. It drops its request and its in-reset level.

The far side is therefore holding before the near side's pointer changes,
and the pointer is stable at zero before the near side reports that it has
left reset. The case that this prevents is a core reset while ``rx_clk`` is
stopped. The receive side then keeps its old write pointer, and a core side
that left reset with its read pointer at zero would read the old words
again, a whole 64-byte frame in an 8-word FIFO. With the request the core
side stays in reset for as long as ``rx_clk`` is stopped, and the other
ports are not affected.

9.4 Ring handshake
------------------

A node's ring side holds the address and data of a request for that node
and flips its request toggle. Its core side sees the synchronized toggle
differ from its acknowledge toggle, performs the access, loads the response
status and data, and flips the acknowledge. The ring side sends the
response when the synchronized acknowledge equals its request. While the
core side is in reset it copies the request toggle into its acknowledge and
loads status 1 on the same edge, so a request is answered with status 1
without being performed. Only the core side realigns the toggles. The ring
side never withdraws a request, not even in a ring reset, because a request
that the core side has already seen would otherwise be performed twice. The
held request and response registers have no reset value. The request
toggle is cleared only while both sides are in reset, so that both toggles
are known after power-on. When ``ring_rst_n`` and ``core_rst_n`` are
asserted together, they must overlap for at least 5 ``ring_clk`` cycles
(50 ns), so that the cleared toggle reaches the acknowledge before the core
side leaves reset. The ring side starts a new request only when
acknowledge and request are equal.

10. Floorplan
=============

10.1 Partition outline
----------------------

Partitions are twice as wide as deep and start at 54% utilization. The
plan's outline of 60 x 120 um came from the estimate of 22,000 cells. The
outline below is derived from the trial synthesis of 26,800 cells, whose
flops are mapped to a cell of the scan flop's area, and is an estimate until
the flow's floorplan.

=================================  ===================================  ===============
Item                               Arithmetic                           Value
=================================  ===================================  ===============
Flops                              8,682 x 0.3645 um2                   3,165 um2
Other cells                        18,118 cells                         1,346 um2
Cell area                          3,165 + 1,346                        4,511 um2
Outline area at 54%                4,511 / 0.54                         8,354 um2
Depth, width = 2 x depth           sqrt(8,354 / 2)                      65 x 129 um
=================================  ===================================  ===============

The flow's floorplan replaced this estimate. At 8 stream-table entries the
partition synthesizes to 29,818 cells (7,631 flops, 4,233 um2); the scan
flops add 556 um2, so 4,791 um2 enter placement and need 8,872 um2 of core
at 54%. The outline is 136.08 x 68.04 um (a core of 134.35 x 65.88 um,
2,520 sites by 252 rows), which starts at 54.1%.

This outline at RTL freeze is the partition's goal. Sign-off holds the
partition's die area at or below 9,259 um2 (136.08 x 68.04 um is
9,258.88 um2).

In its own frame the partition has the MAC pins on its south edge and the
cell-bus and schedule pins on its north edge. The north edge carries 1,057
signal pins (528 enqueue, 523 dequeue, 6 schedule). Placed on M5 at every
second track (96 nm) they take 101 um of the 129 um edge.

10.2 Die
--------

Four partitions sit along the north edge and four along the south, facing
the MAC rows. The north row is placed mirrored (MX) and the south row as
drawn, so the MAC pins are on the die edge and the cell-bus pins face the
banks.

.. code-block:: text

    +-------+---------------+---------------+---------------+---------------+
    |       | u_port0 (MX)  | u_port1 (MX)  | u_port2 (MX)  | u_port3 (MX)  |
    | west  +---------------+---------------+---------------+---------------+
    |       |      bank0        bank1        bank2        bank3             |
    | time  |      spine: link RAMs, free lists, enqueue, buffer manager,   |
    | timer |      queue manager, dequeue, write and read registers         |
    | ring  |      bank4        bank5        bank6        bank7             |
    | clock +---------------+---------------+---------------+---------------+
    |       | u_port4       | u_port5       | u_port6       | u_port7       |
    +-------+---------------+---------------+---------------+---------------+

Each bank is a pair of 33.25 x 84 um macros. The left one is mirrored (MY),
so both pin edges face a 24 um channel between them that holds the bank's
address and data fanout. The link RAMs (8.36 x 33.6 um) and free lists
(8.36 x 28 um) stand upright in the spine between the bank rows, in pairs
of the same kind whose pin edges face a shared 10 um channel (left MY,
right R0): the four link-RAM pairs in the centre and two free-list pairs
at each end, each pair holding banks b and b + 4. They were first planned
on their sides with their pins towards the spine's centre line. Turned, a
macro's M4 pins lie on a horizontal edge, 0.096 um apart, and each can
leave only by a via up to M5: the link RAMs' corner pin had no access
point there, and the free lists' two pin edges held about 12,000 of the
18,053 violations left after two detailed-route iterations (runs top-34
and top-35). The west column holds the
``time_ns`` capture, the timer, the ring node and the clock entry. The die
is derived below from the partition outline of section 10.1 and is an
estimate until the flow's floorplan.

=================================  ===================================  ===============
Item                               Arithmetic                           Value
=================================  ===================================  ===============
Bank                               2 x 33.25 + 24                       90.5 um
Bank row                           4 x 90.5 + 3 x 2                     368 um
Partition row                      4 x 129 + 3 x 12                     552 um
West column with its channel       52 + 12                              64 um
Die width                          552 + 64                             616 um
Top's own cells                    52,700 x 4,511 / 26,800 / 0.54       16,430 um2
Spine                              2 x 8.36 macros, 48 um of cells,     109 um
                                   44 um of cell-bus routing
Die height                         2 x 65 + 2 x 12 + 2 x 84 + 109       431 um
=================================  ===================================  ===============

The flow's floorplan, built on the partition outline of 136.08 x 68.04 um
with 8 um channels between partitions, a 40 um west column, two bank rows
of 84 um, a spine of 64.2 um and 33.6 um channels between the partition
and bank rows, has a die of 612.72 x 439.83 um. The channels between the
rows are wider than the 12 um first planned because the banks' data enter
their channels from both ends (section 10.4).

This outline at RTL freeze is the top's goal. Sign-off holds the die area
at or below 269,493 um2 (612.72 x 439.83 um is 269,492.6 um2).

The top's cells (its own logic and ``top_ring``) are sized at the
partition's mix, which spread over the 342 um spine gives 48 um. The rest
of the spine is held for the cell buses that converge on it. The trial
placement sets the spine height. Channels between partitions are at most
12 um.

10.3 Layers
-----------

Partitions route M1 to M6 and leave a third of their M6 tracks to the top,
which carries the far ports' cell buses over them. Over a 65 um partition
that is about 340 tracks. The top routes to M7, and M8 and M9 carry its
power straps. The macros block M1 to M4, so the bank data buses cross them
on M5 to M7.

10.4 Cell buses
---------------

The buffer's two cell buses follow the floorplan's columns. Partitions k
and k + 4, and banks b and b + 4, stand in floorplan column k, north and
south, and the center of the spine lies between columns 1 and 2. A wire
segment on the buses runs either from a partition edge to its bank column
or from a column to the center. Each top-level path on the buses carries
one segment and a few levels of logic, except the two described at the end
of this section.

On the write side, each column selects between its two partitions
(``top_cell_select``) into a column register of 512 bits, which is placed
in the spine next to its column. The selects are copies of ``enq_ready``,
loaded in E0 from the same next state, eight for each port, so that each
copy drives the 64 AND gates of one cell word. In E2 the two western and
the two eastern column registers merge (``top_cell_merge``), the halves
merge at the center, and the merged bus drives the write data of all 16
macros.

On the read side, each column selects between its two banks, the western
and the eastern columns merge, and the halves merge at the center into the
read data register, which is placed at the center of the bank field in
four copies of 512 bits. The column selects take copies of the bank read
flags, eight for each bank, registered in D1 from the flags that address
the banks. In D3 each copy drives ``deq_data`` of the two partitions of one
column, and the flow buffers the wire towards that column. A single
register for all eight partitions made the global router run the dequeue
bus along both row channels, where run top-13 left most of its overflow.

The tree's modules are kept in synthesis, so that no partial bus crosses
the die's center line more than once. The registers of the buses are
listed below.

==================  =======  =========================  ==================================
Register            Flops    Placed                     Loads of each bit
==================  =======  =========================  ==================================
``write_select_q``  8 x 8    next to its port's column  64 AND gates of one cell word
``write_active_q``  4        next to its column         the next state of ``write_gate_q``
``write_gate_q``    4        next to its column         the column's clock gate
``write_column_q``  4 x 512  next to its column         one gate of the west or east merge
``read_select_q``   8 x 8    next to its bank's column  64 AND gates of one cell word
``read_data_q``     4 x 512  center of the bank field   ``deq_data`` of one column's two partitions
Total               4,232
==================  =======  =========================  ==================================

They replace the column copies of the write and read data registers and
the single read flags, 4,104 flops in all. With a single read data
register, Yosys counted 11,248 flops in the top with the partition as a
black box, against 12,656 before. The four read copies add 1,536.

The column registers are not loaded in every cycle. Each is clocked through
its own ``cqf_clock_gate``, whose enable is the register ``write_gate_q``.
It is loaded from the next ``enq_ready`` of the column's two partitions and
from ``write_active_q``, which is set while the column transfers. A column
register is therefore clocked in its transfer cycle and in the next one, in
which it loads zero unless the column transfers again. An idle column must
hold zero, because the E2 merge is an OR. Reset sets ``write_gate_q``, so
the registers are cleared during reset. The gate adds no cycle, and at most
two of the four column registers are clocked in any cycle.

The path of each cycle on the buses is listed below.

=====  =================================  =================================  ==================================  =====================
Cycle  From                               To                                 Wire                                Logic
=====  =================================  =================================  ==================================  =====================
E0     registered valids                  select copies and ``enq_ready``    arbiter to column                   round robin
E1     partition's ``enq_data`` register  column register                    partition edge to column            two-way AND-OR
E2     column register                    macro write data                   column to center to column          two OR levels
D2     bank macro                         read data register                 column to center                    AND-OR, two OR levels
D3     read data register copy            partition's ``deq_data`` register  center to column to partition edge  none
=====  =================================  =================================  ==================================  =====================

Two of these paths span more than one segment. The E2 merge runs from a
column register to the banks of another column through two OR levels and
no select. A register after the merge would move the bank write out of the
allocation cycle, and the buffer manager's avoidance of the read bank
depends on the two being in the same cycle (section 5.4). The D3 wire runs
from each center copy to its column's partitions without logic. A register
at the columns would add a cycle to the 8 from a transmit boundary to the
first cell in the transmit FIFO, which are at their limit (section 6.3).
The registered valids, the round robin and the grant registers of E0 sit
together in the enqueue unit, so E0 carries one segment, from the arbiter
to the select copies at the columns. The read data register is loaded in
every cycle and holds zero after a cycle without a bank read, because
``deq_valid`` qualifies the data.

The table below gives the global router's overflow for the earlier steps
of these buses, on the top after global placement and without extra
iterations. Its last three rows had the write and read data registers
copied in each column. The structure described above has not yet been
placed or routed.

=========================================  ==================
Step                                       Overflow (tracks)
=========================================  ==================
Single registers, flat muxes               1,081,970
Column trees                               944,533
Column trees and register copies           282,908
Channels between rows of 33.6 um           219,923
Bank channels of 24 um                     153,512
=========================================  ==================

11. Clock tree and skew schedule
================================

The ``core_clk`` budget of 595 ps insertion and 100 ps unscheduled skew
covers both levels. It is split into the windows below.

===================================  ===========================  ==============
Part                                 Window                       Arrival (ps)
===================================  ===========================  ==============
Trunk to each partition clock pin    290 to 310 ps                290 to 310
Partition pin to its sinks           200 to 240 ps                490 to 550
Top's unscheduled sinks              within 25 ps of the mean     465 to 575
                                     of the partitions' sinks
===================================  ===========================  ==============

Partition sinks therefore arrive at most 550 ps after the clock input, and
their spread is at most 60 ps. The top's sinks stay within 25 ps of the
partitions' mean. With that mean near the middle of its window (520 ps),
insertion is at most 550 ps and the spread about 60 ps. At the ends of the
window, with nearly all partition sinks at one end, the worst figures are
575 ps and 85 ps, still within 595 and 100 ps. ``rx_clk`` and ``tx_clk``
trees lie within a partition.

11.1 Trunk
----------

``core_clk`` enters on the west edge beside the spine and reaches the
partitions through a trunk of matched buffers, which are placed and fixed
before the tree builder runs. The entry buffer drives one repeater to the
centre of the partition rows, where an H-tree begins. The centre node
drives a row node in each channel between a partition row and its bank
row, 10 um from the partitions' pins. Each row node drives two pair nodes,
each midway between the pins of two partitions, and each pair node drives
a tap 3 um from each of its two pins. The trunk is built of BUFx24 and the
taps of BUFx12f, and the four quarters of the H-tree are mirror images, so
the eight pins see the same delay. The trunk's nets are routed on M6
across and M7 up and down at twice the width and spacing, which halves
their resistance.

The path to a partition pin is derived below at SS, on the flow's wire
estimate with the trunk on its own layers.

=====================  ========  ==============
Stage                  Wire      Arrival (ps)
=====================  ========  ==============
Entry buffer           3 um      5
Repeater               161 um    49
Centre node            170 um    104
Row node               139 um    162
Pair node              144 um    222
Tap                    78 um     272
Partition pin          3 um      298
=====================  ========  ==============

Each trunk stage takes 45 to 61 ps with its wire, and the tap 26 ps.
Estimated as M5 at its default width, like the other clock wires, the
same trunk would reach the pins at about 429 ps, and the partitions'
latest sinks would then arrive at 429 + 232 = 661 ps, beyond the 595 ps
budget. The trunk's layers and rule are therefore part of the budget.

Each tap drives one pin over 3 um, with a 16 ps edge at SS, so the
partition's tree keeps the delay of its own views. Those give 188.8 to
232.0 ps from pin to sinks at SS for the routed partition, so its earliest
sinks lie below the window's 200 ps whatever drives the pin.

Each pair node also drives a feed buffer beside it, which carries the
clock to the taps of the register groups at about 270 ps. The top's
registers are gathered by their places into groups of about 800, and each
group's tap stands on the register nearest the group's centre. Each tap
is fed from the nearest feed. Groups in the band between the two rows lie
up to 130 um from every pair node, so three further feeds on the centre
node stand in that band, under the two pair columns and at the centre.
They are two nodes earlier than the pair feeds, and their taps take delay
cells to reach the target. The tree
builder makes a tree below each register tap and nowhere else. The clock
gates of the macros share taps with the gates within 40 um of them, have
no tree, and are fed from the centre node, since their pins are due 80 ps
before the registers. Each point then reaches its target at SS by delay
cells ahead of it, never at the root:

- a register group, at its tap, to the partitions' mean sink arrival (the
  pins plus the routed partition's own 212.8 ps);
- a macro, ahead of its clock gate, to that arrival plus its offset in the
  skew schedule (section 11.2).

A group counts as arriving midway between its earliest and latest pin, so
that its spread lies evenly about the target. Register taps then take the
size between BUFx6f and BUFx16f that lands nearest the target, which is a
finer step than one delay cell.

11.2 Skew schedule
------------------

Scheduled offsets are allowed only on macro clock pins and on the
walk-loop register group. The first schedule is listed below. Each offset
lands within 20 ps of plan at SS, and its arrival at FF is reported.

=============================  =======  ==========  ==========  ==================================
Group                          Sinks    SS offset   FF offset   Reason
=============================  =======  ==========  ==========  ==================================
Buffer macros                  16       -80 ps      about -50   hold at macro inputs
Link RAMs and free lists       16       -80 ps      about -50   hold at macro inputs
Walk-loop registers            \-       0           0           reserved
=============================  =======  ==========  ==========  ==================================

Each macro input needs 55 ps of hold at FF (50 ps and the 10% derate)
plus 8 ps of uncertainty. Without the offset, some 1,000 macro input nets
would need about five hold buffers each, about 13% of the top's cell area,
against the 10% limit. With the macro clock 50 ps early at FF, a launch
register needs only 13 ps of clock-to-output. The macros hang on the
trunk's centre node, ahead of the register taps (section 11.1). The bank
read path gains the 80 ps at SS. Register-to-macro paths lose it, the E2
write merge of section 10.4 among them, and the walk loop runs from macro
to macro, so it is not changed.

The skew-schedule check (``make skew-schedule``) measures the 48
scheduled pins: the clock pin of each buffer macro and the write and read
clock pins of each link RAM and free list. A pin's offset is its arrival,
midway between early and late, less the mean of the unscheduled sinks at
the same corner. The table below is written by ``scripts/skew_table.py``
from the check's output. Its figures are those of the routed top of run
top-41 (record top-41), on the RTL of commit ``3a04c46``; runs top-36,
top-37, top-39 and top-40 had 32, 21, 31 and 22 of 48 pins within 20 ps, and run
top-17, after the clock tree on estimated wires, 48 of 48. Each
row covers one memory in banks 0 to 3 or in banks 4 to 7. The table is
regenerated with the command below, which reads the check's
``achieved.csv`` from the build, or the file given as ``SKEW_ACHIEVED``.
Run top-41's figures were read from that run's build in this way::

    make skew-table SKEW_RUN=top-41 SKEW_STAGE="routed and extracted, read by make skew-schedule on the build of record top-41"

.. BEGIN skew_achieved

.. Written by scripts/skew_table.py from achieved.csv (run top-41), to be
   regenerated rather than edited.

=============  ======  ============  ===============  ================  ================  =======================  ============
Memory         Banks   Clock pins    Planned SS (ps)  Achieved SS (ps)  Achieved FF (ps)  Farthest from plan (ps)  Within 20 ps
=============  ======  ============  ===============  ================  ================  =======================  ============
Shared buffer  0 to 3  8 clk         -80              -34.5 to -18.9    -1.7 to 19.3      +61.1 (bank 3 half 0)    0 of 8
Shared buffer  4 to 7  8 clk         -80              -89.6 to -63.7    -79.0 to -49.2    +16.3 (bank 5 half 1)    8 of 8
Link RAM       0 to 3  8 wclk, rclk  -80              -100.1 to -56.7   -82.0 to -41.4    +23.3 (bank 2 rclk)      3 of 8
Link RAM       4 to 7  8 wclk, rclk  -80              -99.7 to -58.6    -82.1 to -43.4    +21.4 (bank 5 rclk)      6 of 8
Free list      0 to 3  8 wclk, rclk  -80              -102.7 to -51.3   -84.8 to -36.2    +28.7 (bank 0 wclk)      2 of 8
Free list      4 to 7  8 wclk, rclk  -80              -102.9 to -53.0   -85.0 to -37.4    +27.0 (bank 4 rclk)      4 of 8
=============  ======  ============  ===============  ================  ================  =======================  ============

Figures of run top-41, routed and extracted, read by make skew-schedule on
the build of record top-41. 23 of 48 pins are within 20 ps of plan at SS.

.. END skew_achieved

12. Timing budgets
==================

12.1 Bank read and chain walk
-----------------------------

The two critical loops are budgeted at SS with 3% uncertainty and sign-off
derates (5% on cells and nets, 10% on macros). A bank is addressed from
the D1 registers, and its read is registered after the 8:1 bank mux in D2.
Its budget is below.

========================================  ======
Bank read                                 ps
========================================  ======
Macro clock-to-output, derated            240
Wire from the far pin, up to 260 um       260
Column select and two merge levels        90
Read data register setup                  25
Uncertainty                               33
Total, of 1,111                           648
========================================  ======

The far pin of a column 0 or column 3 macro lies about 116 um from the
spine's center line and 140 um from the center of the bank field. The
wire is taken as buffered at 1 ps per um. The placed top of run top-12
met this path with 497.6 ps of slack at SS, with ideal clocks.

One bin's chain is walked one cell per cycle, so the link read, the bypass
compare and the head mux close in one cycle. Its budget is below.

========================================  ======
Chain walk                                ps
========================================  ======
Link RAM clock-to-output, derated         240
Wire to the walk logic                    100
8:1 link mux                              90
Bypass compare (prepared) and head mux    80
Wire back to the link RAMs                100
Macro setup, derated                      55
Uncertainty                               33
Total, of 1,111                           698
========================================  ======

The rotation updates one port's three bins, its splice register and the
retargets of eight frames in flight, all from registered state, in one
cycle.

The counters (the bin counts, CELLS_HELD and the discard chain's count)
take their late inputs (the walk issue, the allocation and the append)
only as selects. Each sum that can occur is prepared from registers, and
the late inputs pick one. No sum is needed for a walk, an append and a
rotation on the same bin (sections 5.1 and 5.2), or for a charge and a
discard in the same cycle, which never meet because a cell that discards
its frame is not written. The free-cell count and the free lists take the
allocation one cycle late, from its registered outcome (section 5.4), so
the allocation ends in a single register there.

The arbiter reads each port's draining bin (its head and whether it holds
none, one or more cells) from registers loaded with the bin's next state,
without a bin select or a count compare. The draining bin changes only in
a rotation cycle, in which the port does not issue, so these registers
follow the bin that drained before for one cycle without effect.

Operation slots and link write slots above the queue's count are written
in every cycle, with the new operation or entry whether or not it is
pushed, so the late push only counts it and picks data. An operation's
execution picks between the queue shifted and the queue held. It waits on
a registered flag of any port rotating, which the timer loads together
with the ports' own rotation flags. The bank write enable is formed next
to the banks from the cell's request and the buffer manager's choice,
without a detour through the enqueue.

Registers whose fanout spans the spine are kept in copies next to their
loads (the synthesis keep attribute stops them from being merged). They
are listed below.

===================================  ========  =====================================================
Register                             Copies    Loads of each copy
===================================  ========  =====================================================
D1 cell index, buffer                2         the four banks of one row
D1 cell index, link RAMs             8         the bypass compares of one bank's write queue
Free-list initialization state       8         one free list's macro write port
Allocation taken                     2         the next choice, or the round robin and count
Rotation flag of each port           2         the queue manager, or the dequeue and enqueue
Next ``enq_ready``, buffer           8 a port  64 AND gates of one word of its column's write select
D2 bank read flag, buffer            8 a bank  64 AND gates of one word of its column's read select
Read data, buffer                    4         ``deq_data`` of one column's two partitions (section 10.4)
===================================  ========  =====================================================

The buffer's select copies hold 128 of the 2,696 flops of its cell buses
(section 10.4).

12.2 Cell buses and partition ports
-----------------------------------

Both cell buses and the schedule signals are registered at both ends. The
far corner partition is about 460 um from the spine, so most of the period
goes to the top side. The split is below.

===================================  ========  ========
Share of the 1,111 ps period         %         ps
===================================  ========  ========
Partition side, register to pin      25        278
Top side, pin to register            65        722
Uncertainty and clock spread         10        111
===================================  ========  ========

The 111 ps covers the 33 ps uncertainty and the 60 ps unscheduled spread.
After about 100 ps for the two registers, the top side allows about 1.35
ps per um over 460 um, an estimate until the placed timing of these paths.

The partition's port budgets follow from the top's wire lengths. They are
listed below as the delay outside the partition, with the clock arrival
that they count from.

==============================  ===================  =====================  ===================================
Partition ports                 Input, output delay  Counted from           Reason
==============================  ===================  =====================  ===================================
Cell buses, ``cyc_*``           0.833 ns             mean register arrival  75% of ``core_clk`` outside
MAC receive and transmit        1.03 ns              clock pin              the top's 1.02 ns and its 10 ps wire
Ring                            5.0 ns               mean register arrival  half the period between nodes
==============================  ===================  =====================  ===================================

The cell buses run between registers of the two levels, whose clocks the
top balances to the partitions' mean register arrival. The MAC data comes
from outside the block on the MAC clock as it enters, and the top refers
its MAC pins to the partition's clock pin, so the partition pads its MAC
inputs for hold across its own tree.

At the top, the MAC pins have 1.02 ns input and output delay, ``time_ns``
0.5 ns and the ring 4.5 ns.

13. Power and IR drop
=====================

The static IR drop must stay under 3% per rail. The drops of the two
levels add, so the limit is shared as 0.5% inside a partition and 2.4% at
the top, which at 0.7 V is 3.5 mV and 16.8 mV. The split follows the
routed partition, whose drop was 0.21% (1.44 mV, run port-08), well inside
its share. The top's rails cross the whole die and take most of the
budget, and 0.1% is left as margin. Run top-10 measured 2.53% on VDD and
3.00% on VSS at the top, over its share (Cairns-CQF integration notes,
section 7.2).

The macro power assumed for the analysis is derived below.

===================================  =====  ===========  ===========
Macro                                Count  Each         Total
===================================  =====  ===========  ===========
fakeram7_256x256                     16     5 mW         80 mW
fakeregfile_128x64                   8      1.5 mW       12 mW
fakeregfile_64x64                    8      1.5 mW       12 mW
All macros                           32                  104 mW
===================================  =====  ===========  ===========

The 104 mW draws about 149 mA at 0.7 V, mostly in the bank rows. The 1.5 mW
of a two-port macro holds only with gated clocks (section 4). The standard
cells' power comes from the workload's activity.

14. Implementation settings
===========================

LVT is the primary flavor for flops and clock buffers. SLVT is used for
repair, on at most 35% of cells. Flops without reset or with synchronous
reset are scan flops. The only flops with asynchronous reset are in the
reset synchronizers, which are kept out of the chains. Chains are split by
clock domain at each level (Cairns-CQF interface reference, section 7).
Clock gates are ICG cells behind ``cqf_clock_gate`` with the test enable on
``scan_en``. Hold buffers must stay under 10% of standard-cell area at each
level.

15. Verification
================

15.1 Models
-----------

The reference model is a transaction-level Python model of the engine. It
takes frames with arrival times and gives the frames out per port and
cycle and the drops by cause.

The linked-list protocol of enqueue, append, rotation, re-link, dequeue,
discard and free is model-checked in Murphi before its RTL is written, at
two ports, two banks of two cells and three bins. The message model covers
the exchanges between the units, and a message that a state does not
expect is an error. The pipeline model follows the top cycle by cycle with
its tables, the splice registers, the link write queue (cut to two entries,
so that two ports can fill it) and its bypass. Both check that each cell is
in exactly one place (a free list, a frame in flight, a bin, the discard
chain or a transmit buffer), that frames leave in bin order with their own
cells, and that no state deadlocks. Both leave out cell data, byte counts
and budgets, which do not affect the lists. Each counterexample becomes a
bench case.

15.2 Testbench runs
-------------------

The self-checking testbench of ``cqf_top`` compares the frames at the MAC
pins with those of the reference model. Its runs are listed below.

=============  ==========================================================================================
Run            Content
=============  ==========================================================================================
workload       all eight ports at line rate (section 7), mostly short frames that fill whole receive
               cycles, a permutation of ingress to egress, T = 1.2 us, G = 0 and budgets that do not bind.
               It prints ``FIGURE fwd_gbps``, the sum over the eight ports of (length + 20) x 8 bits per
               forwarded frame, counted between frame starts over its steady-state window, which must
               reach 199 of the 200 Gb/s (``bench_fwd_gbps``)
resets         each reset alone in mid-traffic, the receive reset also with ``rx_clk`` stopped, a core
               reset with ``rx_clk`` stopped, and an access in the first cycle after each reset ends
overrun        all eight ports overrunning at one boundary, a read and a last cell in the rotation cycle
stall          ``mac_tx_ready`` of one port held low while the others run at line rate and lose nothing,
               with eight 1522-byte frames to the stalled port
offsets        R = T - L and R = -L with frames at the last allowed instant, the boundary window of
               section 2.2, a frame across a receive boundary and a frame at its budget exactly
drops          every drop cause of section 2.5 with its counter
start          RUN with a future start, a start already past (START_LATE), ports started a cycle apart,
               a backlog at a boundary and leftovers that wait in the transmit buffer across two
               boundaries
fill           ``core_clk`` held so that each receive FIFO fills (a frame in the last entry, a frame cut
               at the entry kept free, a SOF lost, the tail after a receive reset), a ring write held at a
               stopped node across a ring reset and performed once, and ``core_clk`` at 2.9 ns with all
               eight ports sending frames over budget, none of which is stored
links          last cells of frames in two bins placed so that one bank's link write queue holds three
               entries, eight times, in every bank (sections 5.3 and 5.4)
init           seven ports send one-cell frames in a fixed order a few core cycles apart, so that each fills
               one bank with frames held for a cycle (T = 18 us), while the eighth port's frames carry a MAC
               error and cycle one cell each through the discard chain. With only that bank left to allocate,
               held frames alternate with pairs of first cells in consecutive cycles, whose second cell meets
               every lane of the free-list word and its reload (section 5.4). Every held frame must leave
               intact. This part runs first after power-on, where allocation starts at bank 0, so the bank
               left is bank 2. A core reset follows, with ENGINE_STATUS read during the free-list fill (it
               must read 0) and after it (1), then all eight ports at line rate with 65-byte frames, none of
               which is lost
gate           G = 0 on all eight ports, each holding the first of two frames in a bin so that the second
               is loaded at the last ``tx_clk`` edge before the transmit boundary. The second must start
               within 3 ns after the boundary, where a gate closed with the guard's lead would hold it
               past 8 ns (Cairns-CQF interface reference, section 4)
boundary       every port forwarding to itself with T = 2.4 us and starts 300 ns apart, so that one port
               rotates at a time, and 32 bins of 1 to 4 cells whose first cells lie in all eight banks. Each
               bin's first cell must reach the transmit FIFO within 8 core cycles of its boundary (section 6.3)
=============  ==========================================================================================

The bench holds twelve runs at most, so the directed runs below are a
second list of the same testbench, which the mutant and coverage checks
and ``make bench-boundary`` also run.

================  ==========================================================================================
Run               Content
================  ==========================================================================================
restart_cut       four frames drained by one port, RUN = 0 while the first is on the MAC, more frames sent
                  while it is stopped, and a restart on the grid two bins on. Every frame must leave whole
                  and once (section 5.2)
commit_cut        a port under a slow MAC fed by four ports, committed while running with new guards and a
                  new S 3 or 4 cycles ahead, three times. Every frame must leave whole and once
restart_tag       24 one-cell frames, RUN = 0 while their bin drains and a restart two bins on. All 24 must
                  leave with DROP_TAG at 0 (section 2.4)
tx_reset_count    six frames toward a MAC that holds ready low, one offered, one in the transmit FIFO, one
                  partly in it and three in the cell buffer, then a transmit reset. TX_FRAMES must read 3
                  and DROP_TX_RESET 6 (section 9.2)
budget_age        a frame held at the pins from its receive cycle k to k + 2, over budget only against the
                  count of cycle k. It must be dropped, and the frames of cycle k + 2 must pass (section 2.1)
restart_hold      RUN = 0 400 ns into transmit cycle c of an idle port and a restart on cycle c + 2, with
                  three frames sent to the old draining bin in receive cycle c + 1. They must leave in cycle
                  c + 3, and OVERRUN_CELLS must read 0 (section 5.2)
commit_hold       as restart_hold, with a commit alone to the running port in place of RUN = 0
stop_append_move  seven ports to one egress port, RUN = 0 about 1,085 ns into transmit cycle c while the
                  third 1500-byte frame of the bin is read, then 42 64-byte frames sent to the same bin in
                  receive cycle c + 1, two of whose appends fall in a cycle of a walk step, and a restart on
                  cycle c + 2. The begun frame must leave whole, the 42 once and whole in cycle c + 3, and
                  OVERRUN_CELLS must read 0 (section 5.2)
stop_append_same  as stop_append_move, with the restart on cycle c + 3 (the same bin)
reset_laps        eight ports, each to another, send at line rate for two cycles of T = 2 us, three frames of
                  1522 bytes and two of about 800 in each cycle: 1,568 cells, which leave the free lists
                  part of the way round their 256 entries (196 pops a bank on average). A core reset while
                  idle follows, then six cycles of the same traffic, in which every list goes round more than
                  twice with up to 1,576 cells held (sections 4 and 9.2). Every frame must leave whole and
                  once, and FREE_CELLS must read 2,048 before the reset, after it and at the end
================  ==========================================================================================

``make bench-laps-bad`` builds the probed testbench (below) with the reset
of the free lists' pop pointers removed (``pop_base`` in ``top_bufmgr``)
and passes only when run reset_laps then fails on a frame's length or
contents.

The partition's own bench (``cqf_port_tb``, ``make bench-port``) drives
``cqf_port`` alone, with its inputs as the top drives them, for cases that
the top cannot place to the core edge. Its runs are a further list of the
partition's sign-off bench.

=============  ==========================================================================================
Run            Content
=============  ==========================================================================================
tag_edge       a one-cell frame with the tag of the bin that drained until the boundary, captured in the
               cycle in which the registered draining bin changes, waiting past the next boundary
               behind a stalled MAC. It must leave (section 2.4)
budget_span    a frame whose words span two receive boundaries, followed by frames of the later cycle
               that fit its budget only without the first frame's bytes (section 2.1)
budget_parity  budgets of all 8 stream entries binding in consecutive even and odd receive cycles
budget_pause   a frame of stream A whose VLAN tag comes after the second receive boundary behind a frame
               of stream B near its budget. It must be checked against stream A's count and forwarded
               (section 2.1)
=============  ==========================================================================================

The sign-off bench may not reach inside the design, so the latency of
section 6.3 is measured on ``cqf_boundary_tb``. It wraps the testbench and
probes each partition's transmit FIFO write, ``deq_valid`` and
``enq_valid``, and ``make bench-boundary`` repeats every run above on it. A
measurement runs from the core edge E at which ``time_ns`` at the pins first
reaches a transmit boundary to the edge that writes the first word of the
draining bin into that port's transmit FIFO. Only bins that the reference
model fills are measured. A measurement is left out as contended when any
condition below holds, and the boundary run must measure all 32 of its
bins.

============================================  =========================
Condition                                     Core edges
============================================  =========================
A boundary of another port                    E - 8 to the write
A cell on another partition's ``deq_valid``   E - 4 to the write
A cell offered on any ``enq_valid``           E - 6 to the write
A write into the port's own FIFO              E - 16 to E
A cell on the port's own ``deq_valid``        E - 16 to E + 4
Its FIFO full or held, or a core reset        E - 16 to the write
============================================  =========================

``make bench-boundary-bad`` runs the same traffic with the limit lowered to
7 cycles (case ``boundary_bad``) and passes only when that run fails on the
limit.
