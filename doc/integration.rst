=============================
Cairns-CQF integration notes
=============================

1. Block
========

Cairns-CQF is the cyclic queuing and forwarding engine of an eight-port
25G TSN bridge, built in ASAP7 at 900 MHz. It is integrated as one hard
block, ``cqf_top``, which holds eight instances of the hardened port
partition ``cqf_port`` (``u_port0`` to ``u_port7``), 32 SRAM macros and
the top's own logic. Its ports and registers are given in the Cairns-CQF
interface reference, and its function in the Cairns-CQF specification.

The partition is signed off on the layout of run port-13. The top was
built on the RTL of commit ``3a04c46``, which changes only the top,
through routing and GDS in the staged route mode (run top-41, section 9),
with 9,742 detailed-route violations left; it was judged by sign-off's
slack and electrical checks, its whole sign-off run did not end, and it
is not signed off. The
open misses are listed in section 9. Every figure below names the run
that measured it. Figures without a run are limits or budgets of the
specification.

2. Outline and pins
===================

2.1 Outline
-----------

The block is 612.72 x 439.83 um (269,492.6 um2), with its core inset by
2.16 um on every side. This outline, fixed at RTL freeze, is the top's
goal, and sign-off holds the die area at or below 269,493 um2. The
partition is 136.08 x 68.04 um (9,258.88 um2) against its goal of
9,259 um2.

Four partitions stand along the north edge and four along the south edge,
with the MAC pins of each on the die edge. The bank rows of SRAMs and the
spine with the link RAMs, free lists and most of the top's logic lie
between the partition rows, and the timer, ring node and clock entry sit
in a 40 um column at the west edge (Cairns-CQF specification, section
10.2).

2.2 Partitions
--------------

The partitions are placed as listed below, from the floorplan of run
top-10, which runs top-17 and top-19 keep. The origin is the lower left
corner of the placed outline. The north row is mirrored about the x axis
(MX), so that its MAC pins face the north die edge and its cell-bus pins
face the banks.

==========  ===================  ===========  ============
Instance    Origin (um)          Orientation  Row
==========  ===================  ===========  ============
u_port0     42.192, 369.648      MX           north
u_port1     186.336, 369.648     MX           north
u_port2     330.336, 369.648     MX           north
u_port3     474.480, 369.648     MX           north
u_port4     42.192, 2.160        R0           south
u_port5     186.336, 2.160       R0           south
u_port6     330.336, 2.160       R0           south
u_port7     474.480, 2.160       R0           south
==========  ===================  ===========  ============

The channels between neighbouring partitions are 8.1, 7.9 and 8.1 um wide
from west to east.

2.3 Pins
--------

The MAC pins of port N lie on the north edge for N = 0 to 3 and on the
south edge for N = 4 to 7, each straight across the edge gap from the
matching pin of ``u_portN``, on the same layer (M3 and M5 alternately)
and at the same x. The receive group (``macN_rx_*``, with its clock and
reset) is the western half of the partition's span and the transmit group
(``macN_tx_*``) the eastern half. The spans are listed below for each
column of partitions, from the layout of run top-10. The floorplan has not
moved the pins since.

======  =========  ========================  ========================
Column  Ports      Receive group x (um)      Transmit group x (um)
======  =========  ========================  ========================
0       0 and 4    48.0 to 104.4             116.0 to 172.5
1       1 and 5    192.2 to 248.6            260.2 to 316.6
2       2 and 6    336.2 to 392.6            404.2 to 460.6
3       3 and 7    480.3 to 536.7            548.3 to 604.8
======  =========  ========================  ========================

From run top-17 on, the top's ports are left unbuffered, so that each MAC
pin is joined to its partition's pin by the wire across the edge gap.
Since run port-10 the partition pads its MAC inputs for hold itself
(section 4.2).

Every other signal pin lies on the west edge, on M4. The groups are
listed below from south to north.

===============================================  ====================
Pins                                             y (um)
===============================================  ====================
``ring_out_valid``, ``ring_out_data``            19.4 to 77.3
``scan_out[34:0]``                               80.0 to 139.9
``scan_en``, ``scan_in[34:0]``                   141.6 to 201.5
``core_clk``                                     211.1
``core_rst_n``                                   228.7
``time_ns[63:0]``                                238.5 to 359.7
``ring_rst_n``, ``ring_in_valid``                362.3 to 365.5
``ring_in_data``, with ``ring_clk`` at 391.5     368.7 to 420.6
===============================================  ====================

The supply pins are on M9 (section 7.1).

2.4 Layers
----------

The use of each layer is listed below. The partitions route their signals
on M2 to M6 and keep a third of M6 free, in bands of 2.016 um every
5.4 um, for the top's cell buses to the far partitions. The top routes its
signals on M2 to M7. The SRAMs block M1 to M4 over their outlines. The
top's supply straps are those of its current grid, which runs top-15 to
top-19 were built with. Run top-10, the last routed top, had M5 straps
every 10.8 um and M8 straps every 32.4 um, without the added M6 and M7
pairs.

======  ========================================  =======================================
Layer   Top                                       Partition
======  ========================================  =======================================
M1, M2  cell rails, signals on M2                 cell rails, signals on M2
M3      signals, MAC pins                         signals, north and south pins
M4      signals, west-edge pins                   signals, ring pins on the west and east
                                                  edges
M5      signals, MAC pins, supply straps every    signals, north and south pins, supply
        5.4 um, every 10.8 um over the SRAMs      straps every 5.4 um
M6      signals (over a partition only in its     signals, supply straps every 5.4 um,
        bands), supply straps every 10.8 um,      which are the supply pins
        a second pair in the spine and the
        channels between the bank and
        partition rows
M7      signals, supply straps every 21.6 um,     not used
        two pairs over each link RAM and
        free list
M8      supply straps every 16.2 um               not used
M9      supply straps every 32.4 um, supply pins  not used
======  ========================================  =======================================

Each band of the partition holds 30 M6 tracks, and its abstract leaves 360
of its 1,063 M6 tracks (33.9%) to the top, the third planned (run port-09,
``make geometry``). The top's abstract LEF, written by ``make handoff``,
blocks M1 to M7 over the whole outline. Chip-level signals can therefore
cross the block only on M8 and M9 between its supply straps, which no
check of the block has covered.

3. Clocks
=========

3.1 Clock inputs
----------------

The clocks are listed below. ``core_clk`` and ``ring_clk`` enter on the
west edge, and each MAC clock enters at its partition, on M5. Every pair
of clocks is asynchronous, and no clock is divided or generated inside
the block.

==================  ==========================  =================================  ==========================
Clock               Frequency                   Entry                              Tree budget
==================  ==========================  =================================  ==========================
``core_clk``        900 MHz (1.111 ns)          west edge, y = 211.1 um, M4        595 ps insertion,
                                                                                   100 ps unscheduled skew
``ring_clk``        100 MHz (10 ns)             west edge, y = 391.5 um, M4        none
``macN_rx_clk``     390.625 MHz +- 100 ppm      north or south edge, receive       350 ps insertion,
                                                group centre                       80 ps skew
``macN_tx_clk``     390.625 MHz                 north or south edge, transmit      350 ps insertion,
                                                group centre                       80 ps skew
==================  ==========================  =================================  ==========================

The MAC clock pins of columns 0 to 3 lie at x = 76.236, 220.380,
364.380 and 508.524 um for ``macN_rx_clk`` and at x = 143.868, 288.012,
432.012 and 576.156 um for ``macN_tx_clk`` (run top-10).

``time_ns`` is synchronous to ``core_clk`` and is not a crossing. It must
be monotonic and advance by 1 or 2 ns in each ``core_clk`` cycle. A step
of 4 to 15 ns is counted as 3 ns, and a larger step or a step backwards
leaves every running schedule undefined until its port is committed again
(Cairns-CQF interface reference, section 4).

3.2 Insertion and chip-level balancing
--------------------------------------

Both levels' SDCs refer every port budget to the clock arrival at the
register clock pin nearest the level's mean, not to the clock pin. The
chip's registers at the far end of each port must therefore be clocked at
the block's mean insertion of that clock, and chip-level balancing has to
meet it. The specification splits the ``core_clk`` budget into 290 to
310 ps from the pin to each partition's clock pin and 200 to 240 ps from
there to the partition's sinks, so the partitions' sinks arrive at 490 to
550 ps, and the top's own sinks within 25 ps of their mean (Cairns-CQF
specification, section 11). The macro clock pins are scheduled 80 ps
early at SS.

The top's tree has been rebuilt as a trunk with taps (Cairns-CQF
specification, section 11.1). On run top-17, after the tree and on
estimated wires, it meets the pin window, the insertion, the unscheduled
skew and the macro schedule. It misses the partition's own window, which
no top tree can change, and the 25 ps band of the top's sinks, because the
largest register groups and the gated write columns arrive late and the
taps can only delay. That tree has not been routed. The last routed
arrivals are those of run top-10, on the earlier tree and cell buses, and
they remain the only routed figures until a routed top on the re-pipelined
buses replaces them. Both are listed below, at SS unless the row names
another corner. Figures at the macro clock pins rest on the SRAMs'
typical-only models and are estimates. ``make handoff`` also records the
mean ``core_clk`` arrival at the top's own registers at SS (section 10).

=========================================  ==================  =====================  =====================  ===================================
Arrival                                    Budget              top-17, tree,          top-10, routed         Command
                                                               estimated wires
=========================================  ==================  =====================  =====================  ===================================
``core_clk``, pin to partition clock pins  290 to 310 ps       297.8 to 298.5 ps      355.7 to 445.6 ps      ``make clock-tree``
``core_clk``, partition pin to sinks       200 to 240 ps       195.5 to 228.0 ps      200.9 to 265.4 ps      ``make clock-tree``
``core_clk``, partitions' sinks, mean      490 to 550 ps       508.1 ps               642.0 ps               ``make clock-tree``
``core_clk``, top's unscheduled sinks      within 25 ps of     -21.6 to +72.9 ps      -246.5 to +271.2 ps    ``make clock-tree``
                                           that mean
``core_clk``, any sink                     at most 595 ps      581.0 ps               913.1 ps               ``make clock-tree``
``core_clk``, unscheduled skew             at most 100 ps      94.5 ps                517.6 ps               ``make clock-tree``
Macro clock pins against their schedule    -80 ps, within      -94.6 to -74.4 ps,     -39.9 to +47.3 ps,     ``make skew-schedule``
                                           20 ps               48 of 48 within        0 of 48 within
                                                               (estimate)             (estimate)
Port registers against their mean          within 55.6 ps      26.3 ps                280.4 ps               ``make top-clocks``, and ``signoff``
                                                                                                             clocks on run top-10
Register clock slew at TT                  at most 60 ps       58.3 ps                114.8 ps               ``make top-clocks``, and ``signoff``
                                                                                                             clocks on run top-10
=========================================  ==================  =====================  =====================  ===================================

Run top-17's figures were taken on the top's views written from its tree
database, with the routed partition of run port-09, and sign-off has read
none of them. On that tree the macro clock pins arrive -82.7 to -57.3 ps
from the mean at FF. Both corners are given for each memory in the
Cairns-CQF specification, section 11.2.

The MAC clocks' trees lie inside the partition. ``make port-clocks`` gave
106.3 ps of insertion and 5.0 ps of skew for ``rx_clk`` and 74.8 ps and
7.6 ps for ``tx_clk`` on run port-07, whose tree run port-08 kept, against
350 ps and 80 ps. It has not been run on run port-09, whose tree was built
again.

Each MAC clock reaches its partition's pin by one straight wire across
the 2.1 um edge gap. That wire was not measured at the top, and it adds
little to the partition's insertion. ``ring_clk`` has no tree budget, and
its ports carry 4.5 ns on each side.

4. Constraints
==============

4.1 Modes
---------

Each level has two modes, each with an SDC of its own. The clocks of each
mode are listed below. Hold uncertainty is 8 ps on every clock in both
modes.

=============================  ==============  ===============  ==============  ===============
Clock                          Func period     Func setup       Shift period    Shift setup
                                               uncertainty                      uncertainty
=============================  ==============  ===============  ==============  ===============
``core_clk``                   1,111 ps        33.4 ps          10,000 ps       300 ps
``macN_rx_clk``                2,559.7 ps      76.8 ps          10,000 ps       300 ps
``macN_tx_clk``                2,560 ps        76.8 ps          10,000 ps       300 ps
``ring_clk``                   10,000 ps       300 ps           10,000 ps       300 ps
=============================  ==============  ===============  ==============  ===============

In functional mode ``scan_en`` is held at 0, and in shift mode at 1 with
every clock at 100 MHz. Both modes derate cells and nets by 5% (0.95
early, 1.05 late), and the SRAMs by 10%, because the kit gives them a
typical view only. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs
load 4 fF. Note that the flow itself times ``scan_en`` as a free input,
so that its hold repair also covers the shift paths, while sign-off
holds it at 0 in functional mode.

The top has 35 scan chains. Chain 4N + d is chain d of ``u_portN``, with
d = 0 for ``core_clk``, 1 for ``rx_clk``, 2 for ``tx_clk`` and 3 for
``ring_clk``, chains 32 and 33 hold the top's own ``core_clk`` flops and
chain 34 its ``ring_clk`` flops (Cairns-CQF interface reference, section
7). Their lengths are listed below, from the scan flush of the routed
levels.

==============================  ==========  =========
Chains                          Flops       Run
==============================  ==========  =========
4N (``core_clk``)               6,933       port-13
4N + 1 (``rx_clk``)             675         port-13
4N + 2 (``tx_clk``)             109         port-13
4N + 3 (``ring_clk``)           142         port-13
32 and 33 (``core_clk``)        6,500 each  top-40
34 (``ring_clk``)               142         top-40
==============================  ==========  =========

The longest chain takes 6,933 shift cycles, 69.3 us at 100 MHz.

4.2 Port budgets
----------------

The top's port budgets are listed below, as the delay outside the block
against the clock's mean arrival. Every minimum is 0.

========================================  ===============  ============  ========
Ports                                     Clock            Func          Shift
========================================  ===============  ============  ========
``time_ns``                               ``core_clk``     500 ps in     4,000 ps
``macN_rx_*`` data, control and valid     ``macN_rx_clk``  1,020 ps in   4,000 ps
``macN_tx_ready``                         ``macN_tx_clk``  1,020 ps in   4,000 ps
``macN_tx_*`` data, control and valid     ``macN_tx_clk``  1,020 ps out  4,000 ps
``ring_in_valid``, ``ring_in_data``       ``ring_clk``     4,500 ps in   4,000 ps
``ring_out_valid``, ``ring_out_data``     ``ring_clk``     4,500 ps out  4,000 ps
``scan_in``, ``scan_out`` of core chains  ``core_clk``     111 ps        4,000 ps
``scan_in``, ``scan_out`` of MAC chains   its MAC clock    1,280 ps      4,000 ps
``scan_in``, ``scan_out`` of ring chains  ``ring_clk``     5,000 ps      4,000 ps
========================================  ===============  ============  ========

The MAC budget is 40% of the MAC clock's period on each side, since the
block's MAC pins face the die edge. In shift mode the tester gets 40% of
the 10 ns period on both sides of the scan ports, and the functional
ports, which the tester holds, keep their clocks with the same 4,000 ps.
In functional mode the chains do not shift. The ports of the MAC and ring
chains get half a period there, and those of the core chains a tenth of
the core period, which keeps them timed without asking an east
partition's chain to cross the die in half a cycle. Run top-10 was timed
against the earlier 555 ps, half the core period.

The partition's own SDCs, which the hand-off also carries, give its cell
buses and schedule inputs 833 ps outside the partition (75% of the
period, since the top's side spans up to 460 um to the spine),
``core_rst_n`` 555 ps from the top's synchronizer, its MAC pins 1,030 ps
(the top's 1,020 ps and 10 ps for the wire across the edge gap) and its
ring pins 5,000 ps, half the period on each side between nodes. The MAC
pins count from the partition's clock pin, not from the mean arrival at
its registers, because the top refers its MAC pins to that clock pin. The
partition's hold repair therefore covers its own tree on the MAC inputs,
and its timing view asks for no hold time at them (at most -75.5 ps at
SS and -33.1 ps at FF, on ``mac_tx_ready``, in the views of run port-10).

4.3 Exceptions
--------------

The exceptions of the top's SDCs are listed below with their reasons.
Both modes carry the same ones.

==========================================  ==============================  ==================================================
Paths                                       Exception                       Reason
==========================================  ==============================  ==================================================
From every reset input                      ``set_max_delay`` 1,111 ps, no  The resets are asynchronous and reach only the
                                            hold check                      reset synchronizers of their domain. The bound
                                                                            keeps the release of the two stages within one
                                                                            core period.
``ring_clk`` to ``core_clk`` and back       ``set_max_delay`` 1,111 ps      The ring node's request and acknowledge toggles
                                            without clock latency, no hold  cross through two stages, and its address and data
                                            check                           are held until the toggle has crossed. The bound
                                                                            keeps them in order.
Bits 2, 6 and 7 of ``u_port*/mac_tx_ctrl``  ``set_case_analysis 0``         The bits are tied low in every partition, so its
                                                                            timing model has no arc to them, and the MAC
                                                                            outputs would be endpoints without a path.
==========================================  ==============================  ==================================================

The partition's SDCs bound each of its own crossings (receive FIFO,
transmit FIFO and gate, ring handshake) to 1,111 ps without clock latency
and without a hold check, and its MAC resets in the same way. These
exceptions are not in the top's SDCs, which see the partition as a timing
model. A flat timing run of the whole block must apply them to each
``u_portN``, or it reports those crossings as violations. ``make
flat-timing`` reads the partition's SDC of each mode and applies it in
every copy, with the partition's clocks taken as the top's clocks at the
copy's pins (run flat-01).

The SDCs of both levels in ``flow`` read the procedure
``at_mean_arrival`` from the sign-off tool's ``/opt/signoff/sdc.tcl``,
which chooses the register clock pin that the port budgets refer to. The
hand-off carries each mode's constraints written out with those pins
named, and these files need no such procedure (section 10.2).

5. Resets
=========

5.1 Reset inputs
----------------

The reset inputs are listed below. All are active low, asserted
asynchronously and released synchronously, two edges of the domain's
clock after the input rises (Cairns-CQF specification, section 8).

=================  ===================  ==================================================
Reset              Domain               Synchronized
=================  ===================  ==================================================
``core_rst_n``     ``core_clk``         once at the top, then registered again at each
                                        partition's pin and in the top's units
``ring_rst_n``     ``ring_clk``         once at the top and registered once more, for
                                        every ring node
``macN_rx_rst_n``  ``macN_rx_clk``      in ``u_portN``
``macN_tx_rst_n``  ``macN_tx_clk``      in ``u_portN``
=================  ===================  ==================================================

5.2 Bring-up
------------

The block is brought up in the steps below.

1. Start ``core_clk`` and ``ring_clk`` and assert every reset. After
   power-on, ``core_rst_n`` and ``ring_rst_n`` must be asserted together
   for at least 5 ``ring_clk`` cycles (50 ns), so that the ring nodes'
   request toggles are cleared and reach their acknowledges before the
   core side leaves reset (Cairns-CQF specification, section 9.4).
2. Release ``ring_rst_n`` and ``core_rst_n``.
3. Read ENGINE_STATUS through the ring until bit 0 is set. After a core
   reset the top fills its eight free lists, and it accepts no cell before
   they are full. Until the core reset ends, every ring request is
   answered with status 1 and not performed.
4. Release each ``macN_rx_rst_n`` and ``macN_tx_rst_n`` while its clock
   runs. Each side of a port FIFO leaves reset only after it has cleared
   the FIFO with the far side, so the core side of a port stays in reset
   as long as its MAC clock is stopped. PORT_INFO bits 8 and 9 of the
   partition show a receive or transmit side still in reset.
5. Program the ports (section 6).

The MAC resets can be released before or after the core reset, and in
any order among themselves.

5.3 Reset of one domain alone
-----------------------------

A reset of one domain leaves the others running. Its effect is listed
below (Cairns-CQF specification, section 9.2).

==================  ==========================================================================
Reset               Effect
==================  ==========================================================================
``core_rst_n``      Every ``core_clk`` register of the top and the partitions is reset. Stored
                    frames, stream tables and schedules are lost, every port is stopped and the
                    top holds four credits per port again. The free lists are filled again
                    before the first cell is accepted. The MAC sides of the FIFOs abort their
                    frames and hold, and ring requests are answered with status 1 while the
                    reset lasts. A transmit side can still start a frame until the reset has
                    crossed into its ``tx_clk``, and that frame is then cut.
``macN_rx_rst_n``   The receive side of port N discards every word. The frame in progress ends
                    as truncated, and PORT_INFO bit 8 is set.
``macN_tx_rst_n``   ``macN_tx_valid`` falls at the first ``macN_tx_clk`` edge after the reset
                    is asserted, so a word offered then can still be taken at that edge, also
                    at the first edge after a stopped clock returns. The frame on the MAC is
                    cut. While the reset lasts, frames for port N are dropped at frame start
                    and their credits are returned, so the port's bins keep draining. Every
                    frame lost to the reset, in the partition or on the MAC, is counted once
                    in DROP_TX_RESET. PORT_INFO bit 9 is set.
``ring_rst_n``      Packets on the ring are lost and ``ring_out_valid`` is low. Registers keep
                    their values, and an access already passed to a core side is performed
                    once and its answer discarded. The host must send a lost request again.
==================  ==========================================================================

After either a core or a ring reset, no earlier access is performed again
and no response carries the data of an earlier access (Cairns-CQF
interface reference, section 5.2).

6. Programming
==============

6.1 Ring access
---------------

The host reaches every register through the configuration ring. It sends
a request of four 16-bit words on ``ring_in_*`` and must wait for the
packet to come back on ``ring_out_*`` before it sends the next. The hop
count in word 0 names the node, hop 0 for the top, hops 1 to 4 for
``u_port0`` to ``u_port3`` and hops 5 to 8 for ``u_port7`` to
``u_port4``. An access takes about 0.54 us around the nine nodes, and its
response carries status 0 when done, 1 when the node's core side is in
reset and 2 for an address that does not exist (Cairns-CQF interface
reference, section 5).

6.2 Load order
--------------

The registers are loaded in the order below, after ENGINE_STATUS bit 0
is set. The top's port registers of port N lie at 0x100 + 0x20 N, and
stream entry e of a partition at 0x100 + 4 e (Cairns-CQF interface
reference, section 6).

====  ================  ==============================================  ==============================================
Step  Node              Registers                                       Rule
====  ================  ==============================================  ==============================================
1     each partition    STREAM_DA_LO, STREAM_DA_HI, STREAM_MATCH and    Write all four words of one entry before the
                        STREAM_BUDGET of each entry, in that order      next. Writing STREAM_BUDGET commits the entry
                                                                        with its budget in wire bytes per receive
                                                                        cycle. The budgets towards one egress port
                                                                        total at most (T - G - 25 ns) / 0.32 ns
                                                                        bytes.
2     top               CELL_CAP of each egress port                    Default 256. With C the cells that the budgets
                                                                        towards a port allow in one cycle (2 per 85
                                                                        wire bytes), its cap is at least 2.2 C + 4,
                                                                        or 3 C when two or more ingress ports feed
                                                                        it. The eight caps sum to at most 2,048
                                                                        (Cairns-CQF specification, section 7).
3     top               CYCLE_TIME, RX_OFFSET and GUARD of each port    T from 987 ns, R from -26 ns to T - 26 ns, G
                                                                        as given below.
4     top               START_LO, START_HI and START_INDEX              S in the future, I from 0 to 2.
5     top               PORT_CTRL bit 0 (RUN) = 1                       Commits S, I, T, R and G together. A running
                                                                        port is stopped from the commit until S.
6     top               PORT_STATUS                                     Bit 1 while the start is pending, bit 0 once
                                                                        the port runs, bit 2 (START_LATE) if S was
                                                                        not in the future.
====  ================  ==============================================  ==============================================

The streams and caps are loaded before any port starts, so that the
first receive cycle is already policed. A frame that matches no valid
stream entry is dropped and counted in DROP_NO_MATCH. The schedule
registers are read only at a commit, so a write to them while the port
runs changes nothing until RUN is written with 1 again, which stops the
port until its new start (section 6.3).

With G above 0 no frame starts on ``macN_tx_*`` in the last G ns of a
cycle. With G = 0 the gate stays open up to the boundary, and a guard
with G + 13 ns equal to or above T keeps it shut. The shortest T of
987 ns carries the longest frame of 1,522 bytes with a guard that covers
it. With the default caps every port can be budgeted at the full rate of
its link up to T = 1.58 us, or 1.19 us where two or more ingress ports feed
one egress port. At a longer T the budgets must be lower, or the caps
moved between ports.

6.3 Port start
--------------

A port starts at its start time S, a time in ``time_ns`` nanoseconds,
with transmit cycle I beginning there. The top compares S with
``time_ns`` 2 core cycles after the PORT_CTRL write, and the commit takes
effect 2 core cycles later. The host must therefore choose S later than
the chip time at which its PORT_CTRL write reaches the top, with margin
for the ring. A start that is not later is rejected. The port is then
stopped, even if it was running, and START_LATE is set until the next
commit. A start further ahead than 2^23 ns (about 8.4 ms) is held by an
epoch compare, so a start far ahead is accepted as well.

Ports that forward to each other must have the same cycle time, start
times a whole number of cycles apart and indices that differ by the same
number modulo 3. Writing RUN = 0 stops a port, and a commit to a running
port stops it until its new S. Its gate closes and its bins stop rotating,
the frame being read is read to its end, and stored frames stay in their
bins and drain after the next start. Frames that arrive during the stop
drain in their own bin's cycle. At the first boundary after the stop, the
cells that the draining bin held at the stop and that are still unread go
ahead of the new draining bin and are counted in OVERRUN_CELLS, unless
that bin is the new draining bin (Cairns-CQF specification, section 5.2).

7. Supply and power
===================

7.1 Grid and pins
-----------------

The block has one supply domain, VDD and VSS at 0.7 V nominal. Its supply
pins are 19 VDD and 19 VSS straps on M9, each 1.6 um wide and 435.5 um
long, on a 32.4 um pitch, with the VDD straps centred at x = 9.36 +
32.4 k um and the VSS straps at x = 6.16 + 32.4 k um, for k = 0 to 18
(run top-10). Straps on M8 and M7 take the supply down to the cell rails
and to each partition's M6 straps, which are the partition's supply
pins. The current grid keeps the M9 straps and pins and adds straps
below them (section 2.4).

7.2 Drop
--------

The static drop must stay under 3% per rail across both levels, which is
shared as 0.5% inside a partition and 2.4% at the top. The split follows
the routed partition, which measured well inside its share. The figures
measured with ideal supplies at the pins are listed below. Those of the
top are on the routed layout of run top-10, first with its own grid and
then with the current grid built into a copy of it.

=======================  ===========  =================  ======================================  =====================
Level, rail              Share        Limit at 0.7 V     Measured                                Run, command
=======================  ===========  =================  ======================================  =====================
Partition                0.5%         3.5 mV             0.21% (1.44 mV)                         port-09, ``signoff``
Top, VDD                 2.4%         16.8 mV            2.53% (17.7 mV) at a register clock     top-10, ``signoff``
                                                         leaf
Top, VSS                 2.4%         16.8 mV            3.00% (21.0 mV) at a register clock     top-10, ``signoff``
                                                         leaf
Top, VDD, current grid   2.4%         16.8 mV            1.18% (8.29 mV) at a pair of clock      grid-01 on top-10,
                                                         buffers                                 ``make grid-drop``
Top, VSS, current grid   2.4%         16.8 mV            1.10% (7.73 mV) at the supply pins of   grid-01 on top-10,
                                                         ``u_port1``                             ``make grid-drop``
Top, worse rail, routed  2.4%         16.8 mV            1.29% (9.00 mV)                         top-40, ``signoff``
=======================  ===========  =================  ======================================  =====================

The current grid was read by sign-off on the routed layout of run top-40:
its ir check passes on both rails, 1.29% on the worse one against the
top's share of 2.4% (run top-39 read 1.40% on VDD and 1.20% on VSS). The notes below are on the earlier layout.

On run top-10's own grid both rails of the top miss their share, and the
top's VSS drop with the partition's 0.21% added is over the 3% limit. Run
top-10 was checked against the earlier share of 2% at the top and has not
been checked against 2.4%. The current grid reads about half the share
on the same layout. ``make grid-drop`` sets the analysis up as sign-off's
ir check does and gave that check's figures again on the old grid, but it
is not sign-off. The copy's signal wires stay as they were routed around
the old grid, so that layout is not valid, and no sign-off run has read
the current grid. The flow's own final report on run top-10 gave 11.65%
(73.4 mV) on VDD and 71.3 mV on VSS with the flow's supply model, which
is not the sign-off analysis. Only static drop has been analysed.

7.3 Power
---------

Under the sustained workload, sign-off gives 7.35 mW for the partition
(run port-09) and 207.6 mW for the top (run top-10, on the earlier cell
buses, an estimate). The macros' power from the workload's activity is
listed below, from run top-10. These figures rest on the SRAMs'
typical-only models and are estimates. No power figure of the
re-pipelined top exists yet.

======================  =====  ==================  ===================
Macro                   Count  Each (estimate)     Supply budget each
======================  =====  ==================  ===================
fakeram7_256x256        16     0.18 to 0.20 mW     5 mW
fakeregfile_128x64      8      0.18 mW             1.5 mW
fakeregfile_64x64       8      0.165 mW            1.5 mW
======================  =====  ==================  ===================

The 32 macros together take 5.6 to 6.0 mW, well inside the 104 mW of
the supply budget (Cairns-CQF specification, section 13), since each
wrapper gates its macro's clock with the enable.

8. Verification status
======================

8.1 What was run
----------------

The checks that were made are listed below. The partition's layout checks
are those of run port-09, on the RTL of commit ``3c2ea74``. The top's
routed checks are those of run top-10, on the same RTL with the earlier
cell buses. Its placement and tree on the re-pipelined buses are those of
runs top-19 and top-17, built from commits ``31f7f32`` and ``cc26dc4``.

===========================  ==============================================  ================================
Check                        Result                                          Run, command
===========================  ==============================================  ================================
Sign-off, partition          SIGNOFF PASS, 27 checks, timing at SS, TT and   port-09, ``signoff``
                             FF, gate-level simulation, DRC, LVS, drop and
                             mutants among them
ECO stage, partition         run port-09 passed through unchanged (nothing   port-09 and eco-01,
                             to fix), run port-08 byte for byte, with        ``make port-eco``
                             slack, electrical, DRC, LVS and routing
                             passing on the result
ECO cases                    25 ps of setup and 5 ps of hold margin reached  eco-01, ``make eco-tight``,
                             in two rounds, a router cut short (297          ``make eco-bad``
                             violations) and a round that does not converge
                             refused
Partition inputs             partition side 107.3 to 173.2 ps against        port-09, ``make port-inputs``
                             277.8 ps, no hold cell at any cell-bus pin
Partition geometry           360 of 1,063 M6 tracks (33.9%) free in the      port-09, ``make geometry``
                             abstract, 769 (72.3%) in the routed database,
                             bands over 36.7% of the core height
Sign-off, top                SIGNOFF FAIL on the earlier cell buses, 19      top-10, ``signoff``
                             checks passed, the others failed or open as in
                             section 9
Top placement                worst setup -165.9 ps at SS with ideal clocks,  top-19, ``make top-report``,
                             TNS -8.0 ns, 44,790 tracks of global-route      ``make top-congestion``
                             overflow before extra iterations
Top clock tree               on estimated wires, partition pins, insertion,  top-17, ``make clock-tree``,
                             skew and 48 of 48 macro clock pins within       ``make skew-schedule``,
                             their limits, the partition's own window and    ``make top-clocks``
                             the top's 25 ps band missed (section 3.2),
                             23 of 23 items of ``make top-clocks``, hold
                             +9.4 ps with 2,866 hold buffers (1.66% of cell
                             area)
Top global route             stopped without converging, detailed routing    top-17, ``make top-route``
                             not started (section 9)
Sustained workload           199.52 Gb/s forwarded, at least 199 required    port-08 and top-10,
                                                                             ``signoff`` bench
Coverage and mutants         pass at both levels, the partition's check      port-09 and top-10,
                             catching 28 of 30 and 18 of 20 control mutants  ``signoff``
Gate-level simulation        partition 18 of 18, top 22 of 22 items          port-09 and top-10,
                                                                             ``signoff``
Clock-domain crossings, top  9 of 9 items on the routed netlist              top-10, ``signoff``
Scan flush                   every chain of both routed levels               port-13 and top-40,
                                                                             ``make scan-flush``
Four-state reset check       no control output unknown (0 of 11 and 0 of     ``make xcheck``
                             142), on the RTL
Hold buffers                 partition 8.32%, top 3.78% of cell area, under  port-09 and top-10,
                             10%                                             ``make hold-buffers``
SLVT share                   partition 13.8%, top 17.1%, under 35%           port-08 and top-10,
                                                                             ``make slvt-share``
Hand-off views               63 of 63 items (section 10.6); the same on      port-13 and top-40,
                             runs port-11 and top-34                         ``make handoff-check``
===========================  ==============================================  ================================

8.2 What was not run
--------------------

No routed layout of the top on the re-pipelined cell buses exists yet.
The global route of run top-17 did not converge, so detailed routing,
finishing and sign-off were not run on it, and the placement of run
top-19 has neither a tree nor a route. The top has had no sign-off run
since run top-10. Every routed figure of the top in this document (setup
and hold at every corner, slew and capacitance, port skew, DRC, LVS,
drop and routing) is therefore that run's, on the earlier cell buses. The
tree of run top-17 was measured only on estimated wires and by the
project's own checks.

Flat timing (``make flat-timing``) and the cell-bus check (``make
cell-bus``) still read the routed layouts of runs top-10 and port-08.
Neither has seen the re-pipelined buses or the partition's inputs of run
port-09.

The hand-off views were written from copies of the databases of runs
port-08 and top-10, with the stages whose inputs had changed held back
(section 10.6). They have not been written from the signed-off partition
of run port-09, and no chip-level flow has read them. The scan flush,
the SLVT share and ``make port-clocks`` were not run on run port-09.

Run port-09 was signed off with the corrected limits in place. The top's
corrected limits have not yet been applied in a sign-off run. Its size (76,210 cells
synthesized without buffers and ties in run top-16, against 120,000
allowed), its drop against 2.4% and its outline goal were not checked,
and run top-10 checked drop against 2%. Run top-34, built by ``make
signoff``, passed the size, drop (1.11% and 1.10%) and grid checks
(section 7.2).

Run top-10 was routed with setup repair off and without antenna repair
after detailed routing. The top's flow now repairs setup after placement,
after the tree and after global routing, and it runs antenna repair after
detailed routing, but no routed top shows the result. Sign-off counted
antenna as not applicable at both levels. No dynamic drop analysis has
been made.

8.3 Estimates
-------------

The SRAMs of the kit have a typical view only, and sign-off derates them
by 10% at every corner. Every figure that depends on their timing or
power is therefore an estimate: the top's setup and hold at every corner,
placed, after the tree and routed, flat timing across both levels, the
macro clock pins' schedule, the bank read and chain walk budgets, the
macros' power, and the top's timing models in the hand-off. The partition
holds no SRAM, and its figures do not depend on these models.

9. Open misses
==============

The misses that stand are listed below, from the sign-off pending list
and the project's own checks, on the routed top of run top-41 and the
partition of run port-13, with run top-40 where run top-41 was not
judged. Figures marked as estimates rest on the SRAMs' typical-only
models.

===========================  ==============================================  ======================  ================================
Miss                         Measured                                        Limit                   Run, source
===========================  ==============================================  ======================  ================================
Setup, func, routed          -349.3 ps at SS on 3,029 of 37,651 endpoints    not negative            top-41, ``signoff`` slack and
                             (TNS -269.3 ns), the link RAM's walk count                              route stage
                             into the read gate of bank 7; -121.9 ps at TT
                             on 137, -30.7 ps at FF on 19; -251.8 ps after
                             the tree and -254.7 ps at global route
                             (estimate)
Hold, func and shift         -27.1 ps at SS on 12 endpoints, -21.7 ps at TT  not negative            top-41, ``signoff`` slack
                             on 17 (scan hops), -32.8 ps at FF on 220
                             (``u_buffer/read_here`` into the buffer
                             macros' addresses) (estimate)
MAC input hold               since run port-10 the partition asks no hold    the wire across the     port-10, and top-21 placed
                             time at its MAC inputs, and the top placed on   edge gap alone
                             its views meets hold into them by +100.8 ps at
                             FF with ideal clocks
Slew and capacitance         slew over 0.32 ns on 182 pins at SS (worst      0.32 ns, the cells'     top-41, ``signoff`` electrical
                             0.524 ns at a macro tap's input on its feed),   limits
                             73 at TT, 69 at FF; capacitance met
Clock slew at TT             not read on run top-41; on run top-40 66.5 ps   60 ps                   top-40, ``signoff`` clocks
                             on two read registers, port skew met (15.4 ps
                             at SS)
Clock tree, routed           partition pins 339.7 to 357.7 ps, the top's     section 3.2             top-41, ``make clock-tree``
                             sinks -41.7 to +41.9 ps from the partitions'
                             mean, insertion 604.5 ps; unscheduled skew
                             83.6 ps is met
Skew schedule                routed 23 of 48 macro clock pins within 20 ps   within 20 ps            top-41, ``make skew-schedule``
                             of -80 ps, -102.9 to -18.9 ps at SS (estimate)
Cell-bus paths               the top side of ``u_port3``'s enqueue at 725.4  722.1 ps                top-41 with port-13, ``make
                             ps, 1 of 80 sides                                                       cell-bus``
Flat timing                  routed setup -349.3 ps at SS on 3,029           not negative            top-41 with port-13, ``make
                             endpoints, hold -27.1 ps at SS and -32.8 ps at                          flat-timing``
                             FF, with the partition's SDC in every copy
                             (estimate)
Global route                 the stock route does not converge; in the       no overflow             top-41 route stage
                             staged route mode the clock nets alone route
                             without overflow, and the signal nets then
                             leave 5,327 tracks after three extra
                             iterations (M4 2,384, M6 2,297)
Routing                      9,742 violations after two detailed             none                    top-41 route stage
                             iterations, 1,370 shorts in the router's
                             report; sign-off's routing check not run to
                             its end on this layout
DRC                          not judged on run top-41; on run top-40 18 of   none                    top-40, ``signoff`` drc
                             21 rules failed, mostly M4 spacing and bends
                             around the link RAMs
LVS                          not judged on run top-41; on run top-40 805     none                    top-40, ``signoff`` lvs
                             shorts, VDD to VSS among them
Partition abstract           the top was laid out on the partition's LEF     the signed-off LEF      top-41, ``signoff`` macros
                             after its tree, whose threshold-implant
                             obstructions differ from the routed one's;
                             sign-off's macros check fails 18 of 19
===========================  ==============================================  ======================  ================================

The stock global route does not end on this top: under overflow it drops
a clock net's non-default rule (``GRT-0273``) and starts its iterations
again. The staged route mode routes the clock nets first, alone, and
then the signal nets, and the flow then starts detailed routing with the
signal nets' overflow left. The overflow lies in the link RAMs' band and
over the south bank row, where the merged write bus's buffer trees to the
sixteen bank macros cross on M6.

The ring clock has a trunk of its own, with a tap beside each partition's
west corner and one for the top's ring registers, so the ring's data
meets hold between partitions and at ``ring_out_data``. The register
groups between the partition rows are fed from the core clock's centre
node. The staged route brings the macros' clock gates to their targets
again on the clock nets' global routes, but once routed and extracted
the buffer macros of banks 0 to 3 are clocked up to 61 ps later than
planned (record top-41).

The MAC input hold miss came from the partition's constraints, which
referred the MAC inputs to the mean clock arrival at its registers. Since
run port-10 they count from its clock pin, where the top refers its MAC
pins, so that the partition pads them itself (section 4.2).

The top's GDS of run top-41 carries the router's leftover violations, so
it cannot be taped out as it stands. The hand-off views of section 10
were written from runs port-13 and top-40 and were not written again
from run top-41.

10. Hand-off views
==================

10.1 Views
----------

``make handoff`` writes the views of both levels under
``build/handoff/cqf_port`` and ``build/handoff/cqf_top``, from the final
databases that sign-off reads (``6_final.odb`` and the files that the
flow's final stage writes with it). It first makes ``port-abstract`` and
``top-final``, so that a flow stage runs again only where the content of
its inputs has changed. The SDC and Liberty steps of the hand-off keep
stamps of their own in ``build/handoff/work`` and also run again only on
changed inputs. The views are listed below with the command that writes
each. The last column marks the views that rest on the SRAMs'
typical-only models.

==============================  ==================================  ==========================================  ============
View                            File                                Written by                                  SRAM typical
                                                                                                                only
==============================  ==================================  ==========================================  ============
Partition GDS                   ``cqf_port/6_final.gds``            ORFS ``do-gds`` in ``make port-final``,     no
                                                                    copied
Partition netlist, final        ``cqf_port/6_final.v``              ``write_verilog`` in the final report of    no
                                                                    ``make port-final``, copied
Partition abstract LEF          ``cqf_port/cqf_port.lef``           ``write_abstract_lef`` in                   no
                                                                    ``abstract.tcl`` (``make port-abstract``),
                                                                    copied
Partition Liberty at SS, TT,    ``cqf_port/cqf_port_slow.lib``,     ``write_timing_model`` in                   no
FF                              ``cqf_port_typical.lib``,           ``handoff_lib.tcl``, one session a corner
                                ``cqf_port_fast.lib``
Partition SPEF at SS, TT, FF    ``cqf_port/6_final_slow.spef``,     ``extract_parasitics`` in the final report  no
                                ``6_final_typical.spef``,           of ``make port-final``, copied for each
                                ``6_final_fast.spef``               corner
Partition SDC, func and shift   ``cqf_port/func.sdc``,              ``write_sdc`` in ``handoff_sdc.tcl``, one   no
                                ``shift.sdc``                       session a mode
Top GDS, partitions merged      ``cqf_top/6_final.gds``             ORFS ``do-gds`` in ``make top-final``,      no
                                                                    copied
Top netlist, final              ``cqf_top/6_final.v``               ``write_verilog`` in the final report of    no
                                                                    ``make top-final``, copied
Top abstract LEF                ``cqf_top/cqf_top.lef``             ``write_abstract_lef`` in                   no
                                                                    ``handoff_lib.tcl``, SS session
Top Liberty at SS, TT, FF       ``cqf_top/cqf_top_slow.lib``,       ``write_timing_model`` in                   yes
                                ``cqf_top_typical.lib``,            ``handoff_lib.tcl``, one session a corner
                                ``cqf_top_fast.lib``
Top mean ``core_clk`` arrival   ``cqf_top/cqf_top_core_clk.txt``    ``handoff_lib.tcl``, SS session             no
at SS
Top SPEF at SS, TT, FF          ``cqf_top/6_final_slow.spef``,      ``extract_parasitics`` in the final report  no
                                ``6_final_typical.spef``,           of ``make top-final``, copied for each
                                ``6_final_fast.spef``               corner
Top SDC, func and shift         ``cqf_top/func.sdc``,               ``write_sdc`` in ``handoff_sdc.tcl``, one   no
                                ``shift.sdc``                       session a mode
==============================  ==================================  ==========================================  ============

Both scripts are in ``flow/scripts``. The top's netlist instantiates
``cqf_port`` eight times, and the partition's views fill those instances.
The SRAMs are empty cells in the top's GDS, because the kit has no layout
for them. The top's SDCs carry the 10% derate on the SRAMs, but their
constraints do not depend on the SRAMs' timing.

10.2 Constraints
----------------

Each SDC is written by ``write_sdc`` in an OpenROAD session that reads
the routed database with the libraries of SS, TT and FF, each corner's
SPEF by ``read_spef -corner``, and then ``flow/LEVEL/MODE.sdc`` as
sign-off reads it: with the tree built and the clocks propagated,
``scan_en`` at 0 in functional mode and a driving cell on every input,
the clock ports included. The file holds the constraints that the mode
applies, with each port budget referred to its register clock pin by
``-reference_pin``, so it stands alone and needs neither
``/opt/signoff/sdc.tcl`` nor ``at_mean_arrival``. It begins with
``set_units -time ps -capacitance fF``.

With all three corners loaded, ``at_mean_arrival`` chooses each clock's
reference register once for every corner, so one file serves each mode.
Sign-off reads the SDC in one session a corner and chooses the register
at each corner alone, so its register can differ from the hand-off
file's. The distance of each hand-off reference register from its
clock's mean arrival is listed below, measured once in a separate session
and not by a check of the project.

==========================  ==================  ==============================
Level, files                Clock               Distance at SS, TT and FF
==========================  ==================  ==============================
Partition (port-08), func   every clock         at most 0.1 ps
and shift
Top (top-10), func          ``core_clk``        0.2, 0.1 and 0.2 ps
Top (top-10), func          ``ring_clk``        0.9, 0.8 and 0.8 ps
==========================  ==================  ==============================

At SS no ``ring_clk`` register of the top lies nearer than 0.9 ps to the
mean, so one corner's choice gains little there. The top's shift file was
not measured.

The writing session records the worst and total negative slack of each
corner, for setup and hold, in ``build/handoff/work/LEVEL_MODE.slack``.
``make handoff-check`` times the written file in ``sta`` on the final
netlist and the same SPEF and compares (section 10.5).

10.3 Timing models
------------------

Each Liberty model is written by ``write_timing_model`` in an OpenROAD
session of its own for each corner, on the routed database with that
corner's SPEF, because with several corners loaded the fast model took
the slow clock-to-output. The session reads
``build/handoff/work/LEVEL_model.sdc``, which is the level's hand-off
``func.sdc`` without any ``set_driving_cell`` and without the case
analysis on ``scan_en``. ``write_timing_model`` counts a port's driving
cell into every arc from that port, and ``scan_en`` is left free, as the
flow times it, so that the model also carries the shift paths. The clock
source latency is set to 0, so the model starts at the pin, and the
derates are removed, so that the model's user applies its own.

The partition's models written by ``make port-abstract``, which the
top's flow and sign-off read, keep the driving cell on the data inputs.
Their setup and hold constraints differ from the hand-off models' as
listed below (run port-08, the two sets of files compared once outside
the check).

======  ==============================  ==============================
Corner  Setup, hand-off less            Hold, hand-off less
        ``port-abstract``               ``port-abstract``
======  ==============================  ==============================
SS      -25.9 to -4.3 ps, median -6.4   +3.6 to +25.8 ps, median +5.8
FF      -9.7 to -1.9 ps, median -2.9    +1.7 to +9.6 ps, median +2.6
======  ==============================  ==============================

The largest differences are on the ring inputs, whose pins load the
driving cell most. The top's sessions read the partition's hand-off model
of the same corner, the TT one at TT, and each SRAM's typical view at
every corner. The SRAMs' 10% derate is removed with the others, so the
top's models hold the SRAMs' typical timing at SS and FF.

The top's LEF, written in its SS session, blocks M1 to M7 over the whole
outline (section 2.4). The partition's LEF is the one that the top's flow
reads.

10.4 Parasitics
---------------

The kit has one set of extraction rules, ``rcx_patterns.rules``, with a
single model. With ``define_process_corner -ext_model_index 1``,
``extract_parasitics`` warns that it cannot find model index 1
(RCX-0223) and skips the extraction. Sign-off also times every ASAP7 corner on one
extraction. The SPEF of each corner is therefore the flow's own
extraction with model 0, written by the final report, and ``make
handoff`` copies it under each corner's name. A second extraction would
give the same file, so none is made. Wire resistance and capacitance are
the same at every corner.

10.5 Check
----------

``make handoff-check`` reads the views with ``scripts/check_handoff.py``
and reports each item in ``build/handoff_check/report.txt``. It stops at
the first group that fails, since each group reads what the one before
found sound. The groups are listed below.

===  ======================================================================
No.  Items
===  ======================================================================
1    every view of section 10.1 present and not empty
2    Liberty: the same delay tables at every corner; every table of 1 ps
     or more faster at FF than at SS at every point; tables under 1 ps,
     which are wire alone, within 0.01 ps over the corners; and, without
     stopping the check, every table of 1 ps or more at TT between FF
     and SS
3    GDS, read by KLayout: ``cqf_port`` in the partition's GDS, merged
     into the top's with the same shapes and instances, every cell shared
     by both files covering the same area on every layer, and
     ``cqf_top`` with its instances
4    in ``sta``: each Liberty file loads; the netlist links; each SPEF is
     read by ``read_spef -corner`` without a warning and without
     partially annotated drivers; each SDC is read back without a warning
     and times every corner within 0.01 ps of the writing session's worst
     and total negative slack
5    in OpenROAD: each LEF loads after the technology LEF as a block
===  ======================================================================

``make handoff-check-bad`` runs the check on a copy of the hand-off tree
with the partition's FF model left empty, where it must fail on that
file, and on a copy with the top's SS and FF models swapped, where it
must fail on the corner order. The cases are written by
``tests/cases/handoff_bad/bad_views.py``.

10.6 What was run
-----------------

The views were last written from the final databases of runs port-13
and top-40 and checked::

    make handoff TOP_ROUTE=staged
    make handoff-check TOP_ROUTE=staged

Every flow stage that they reach was up to date. The check passed 63 of
63 items, the top's Liberty at TT between FF and SS on all 1,232 of its
tables of 1 ps or more, and the written top SDC timing as the flow's did
(-281.3 ps of setup at SS). ``make handoff-check-bad`` was not run on
these views.

Before them, the views were written from the databases of the ``make
signoff`` run of record signoff-01 (runs port-11 and top-34), in the
clone it ran in, and checked there with ``make handoff-port``, ``make
handoff-top`` and ``make handoff-check`` at NUM_CORES=4. Every stage that
they reach was up to date. ``make handoff-port`` took 3
minutes, ``make handoff-top`` 16 and ``make handoff-check`` 7; the
check passed 63 of 63 items, the top's Liberty at TT between FF and SS
on all 1,232 of its tables of 1 ps or more, and the written top SDC
timing as the flow's did (-459.8 ps of setup at SS). ``make
handoff-check-bad`` was not run on these views. The figures below are of
the earlier views, written from copies of the databases of runs port-08
and top-10 with ``make handoff NUM_CORES=3 -o port-place -o top-synth -o
top-place -o top-route``, which took 1,086 s on 3 threads; its largest
session (the top's functional SDC, three corners loaded) took 4.7 GB,
and ``make handoff-check`` took 439 s.

========================================  ==============================================
Item                                      Result
========================================  ==============================================
Views                                     23 of 23 present and not empty
Liberty, FF faster than SS                partition 1,254 of 1,254 tables, top 1,232 of
                                          1,232 of 1 ps or more; the top's 64 tables of
                                          MAC clock wire within 0.01 ps
Liberty, TT between FF and SS             partition 1,254 of 1,254, top 1,231 of 1,232
GDS                                       ``cqf_port`` merged with its 326,000 shapes and
                                          426,167 instances; 157 of 157 shared cells
                                          cover the same area
Liberty, netlist, SPEF, LEF               every file read
Top mean ``core_clk`` arrival at SS       700.9 ps over 12,594 register clock pins
SDC read back                             func and shift of both levels, no warning
Slack of the written SDC                  equal to the writing session's at every corner
                                          (top func at SS -1,446.5 ps setup, -166.7 ps
                                          hold; partition func +18.4 ps setup at SS,
                                          +1.2 ps hold at FF)
``make handoff-check-bad``                both cases fail as required
========================================  ==============================================

The top's TT model gives ``ring_clk`` a shortest tree to a falling edge
(``min_clock_tree_path``, ``cell_fall``) of 477.1 ps against 473.3 ps at
SS and 377.1 ps at FF. At SS the value is the falling edge at
``u_port2/ring_clk``. In a separate session set up as the TT model's,
that pin sees the falling edge at 419.0 ps, so the TT value is about
58 ps late. This is the check's one failing item, and it stands in
``signoff/pending``. Its cause in ``write_timing_model`` has not been
found.

The top's GDS holds each shape of the 155 library and via cells that it
shares with the partition twice, once from its own stream and once from
the partition's GDS, which the merge adds. The area covered is the same.
The views have not been read by a chip-level flow. The partition's views
are those of run port-08, not of the signed-off run port-09. The top's
views are those of run top-10, on the earlier cell buses, which is not
signed off (section 9), and its GDS carries the router's leftover
violations.
