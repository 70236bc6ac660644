==================================================
top-12: top on the re-pipelined cell buses
==================================================

1. Cause and fix
================

Run top-10's worst path at every corner crossed the die twice in one
cycle, from ``enq_ready`` through the write mux into the column copies of
``write_data_q``, and each select bit drove over 512 loads. Commits
``9103e02`` and ``37d39cf`` re-pipeline both cell buses (specification
section 10.4): a clock-gated column register per bank column in E1, an OR
merge into the banks in E2, one read data register at the center of the
bank field, and select copies of 64 loads each. Run top-12 takes that RTL
(commit ``c2dbfdb``) through synthesis and placement on the routed
partition of run port-08, with setup repair after placement in at most
four passes and no placement guides (run top-11), on 6 threads.

2. Placement
============

The table gives the placed top at SS with placement parasitics and ideal
clocks (``make top-report``, func mode, with the scan port budgets of
commit ``06013f0``), beside run top-10 after its resize step.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-10
     - top-12
   * - Worst setup slack, core_clk
     - -952.7 ps
     - -220.6 ps
   * - Total negative slack
     - -1,541 ns
     - -24.3 ns
   * - Worst hold slack
     - \-
     - +12.1 ps
   * - Cells, standard-cell area
     - 103,734 routed, 15,784 um2
     - 89,765, 13,761.0 um2

Setup repair ran its four passes in 24 minutes and left 634 failing
endpoints. The paths of the cell buses and the critical loops are listed
below.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack
   * - Grant, arbiter to the write select copies (E0)
     - -20.0 ps
   * - Enqueue cell bus, partition pin to the column register (E1)
     - +155.1 ps
   * - Write merge, column register to the bank write data (E2)
     - +5.2 ps
   * - Bank read, macro to the read data register (D2)
     - +497.6 ps
   * - Dequeue data, read data register to the partition pins (D3)
     - -169.6 ps
   * - Chain walk loop, link RAM to link RAM address
     - +93.0 ps
   * - Rotation, queue manager to itself
     - +97.7 ps

The worst path is ``scan_in[12]`` into ``u_port3``, whose 500 um wire was
left with one buffer and a slew of 3.1 ns. The dequeue data path has the
same cause: one BUFx24 drives 168 fF of wire to all eight partitions, and
the far pin sees 1,030 ps of wire delay. The stock resize step sets no
wire length, so commit ``d16f334`` buffers the top's long wires at most
100 um apart after it. The next worst paths run inside the buffer manager,
from ``g_bank[0].popped`` through its candidate pair, about 900 ps of
logic and buffers.

.. image:: pictures/top-12-place.png

The control units still gather at the west end of the spine, pulled
towards the timer and the ring (the centroids of the queue manager and the
enqueue lie at x = 189 and 174 um, the link RAMs between 264 and 389 um).

3. Clock tree
=============

The tree was built on this placement with the flow of run top-10 (three
branches balanced by ``clock_balance.tcl``). The partitions' pins came out
at 481.5 ps against their window at 300 ps, the registers at 686.5 ps and
the macros at 616.0 ps at SS. After the tree, setup was -323.4 ps and hold
-102.7 ps, after 23.6 minutes of hold repair that left scan paths between
the buffer manager's registers failing (``g_bank[0].pop_base[6]`` SI). The
global route of this tree is described in run top-13.
