==================================================
top-14: routability-driven placement
==================================================

1. Cause and fix
================

Run top-13 left 248,600 tracks of global-route overflow before extra
iterations, most of it in the row channels at the partitions' inner edges
and in the bank channels, at 23% usage overall. Run top-14 turned the
routability loop of global placement back on, which inflates cells in
congested tiles, with long wires buffered at most 150 um apart (the
resizer's optimum, RSZ-0065 in run top-13). It was placed on the routed
partition of run port-09, with the RTL of run top-12, on 6 threads.

2. Figures
==========

The table compares the placed top with run top-13, at SS with placement
parasitics and ideal clocks, and the overflow of ``make top-congestion``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-13
     - top-14
   * - Worst setup after four repair passes
     - -222.6 ps
     - -1,160.5 ps
   * - Total negative slack after repair
     - -12.2 ns
     - -745.0 ns
   * - Failing endpoints after repair
     - 301
     - 3,170
   * - Long wires buffered
     - 7,524 nets, 14,077 buffers
     - 2,734 nets, 5,542 buffers
   * - Global-route overflow, no extra iterations
     - 248,600
     - 651,416
   * - Overflow on M2, M4, M6
     - 95,296, 80,688, 37,132
     - 209,482, 241,900, 145,275

The loop could not bring its own congestion estimate below 1.30, with 14%
of its tiles over capacity, and reverted to its least congested iteration
after inflating the cells by 135% (GPL-0089, GPL-1012). Global placement
took 14.7 minutes against 3.8. The inflated cells pulled the buffer
manager apart, whose candidate pair then missed setup by 1,160.5 ps.

3. Outcome
==========

The loop stays off. Its estimate may count the clock net of 9,135
terminals, which is not yet buffered at this stage, and it cannot move the
cell buses' wires, which make most of the row channels' demand. The
150 um wire spacing is kept.
