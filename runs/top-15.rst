==================================================
top-15: center read copies, new grid, port-09
==================================================

1. Cause and fix
================

Binned by 40 um, most of run top-13's global-route overflow lay in the two
row channels between the partitions and the bank rows. There the single
center read data register's 512 wires ran along both rows, since the
shortest tree from the center to eight partition pins runs its trunks
along the rows. Commit ``d0bf839`` keeps the register at the center in
four copies, each driving one column's two partitions, whose shortest
trees run along the spine and up the columns. Run top-15 also takes the
new power grid (``runs/grid-01.rst``), long wires buffered at most 150 um
apart, and the routed partition of run port-09, whose M6 bands leave 360
tracks to the top. Routability-driven placement stays off (run top-14).
The top was synthesized and placed on 6 threads.

2. Figures
==========

The table compares the placed top with run top-13, at SS with placement
parasitics and ideal clocks (``make top-report``), and the overflow of
``make top-congestion`` (one global route, no extra iterations, the clock
still one net).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-13
     - top-15
   * - Worst setup after four repair passes
     - -222.6 ps
     - -162.5 ps
   * - Total negative slack
     - -12.3 ns
     - -10.8 ns
   * - Failing endpoints after repair
     - 301
     - 268
   * - Grant (E0)
     - -7.5 ps
     - +24.5 ps
   * - Write merge (E2)
     - +127.6 ps
     - +16.6 ps
   * - Bank read (D2)
     - +495.2 ps
     - +273.6 ps
   * - Dequeue data (D3)
     - +264.6 ps
     - +442.0 ps
   * - Cells, standard-cell area
     - 103,151, 16,431.4 um2
     - 100,404, 16,340.9 um2
   * - Global-route overflow
     - 248,600
     - 207,018
   * - Largest overflow on one edge, horizontal
     - 119
     - 30
   * - Overflow on M2, M4, M6, M7
     - 95,296, 80,688, 37,132, 24,559
     - 65,627, 87,499, 17,784, 23,403

Every path of the cell buses now meets timing at placement. The worst
paths are the buffer manager's candidate pair (-162.5 ps at
``pair_second_q[2]``) and the enqueue's operation count, both structural:
the pair is picked in one cycle from the state of all eight free lists,
which stand at both ends of the spine.

.. image:: pictures/top-15-place.png

3. Where the overflow is
========================

The row channels are clear now, except at their east ends. The bins
below give the overflow by 40 um of x and y (south at the bottom).

.. code-block:: text

          x:   160   200   240   280   320   360   400   440
   y 280        10   488   343   369   460    58    27     5
   y 240      1060   428    84    19   182    78    23   704
   y 200       187    53   275   469    86   832     2    98
   y 160      1052  1281   786  1113  1067   639   183   598
   y 120        62  3154  2398  3233  3414  1743  3270  1438
   y  80         7   170   218   239   266   216   577   230

About half of the overflow that the congestion report lists by tile lies
in the bins of the south bank row (y = 101 to 185 um), on M2 and M4,
which the macros leave only in the bank channels and the gaps between
banks. The north bank row carries a sixth of that. The nets named most often are the read mux's column
outputs, the bank read data and the buffers inside the SRAM wrappers. At
the east ends of both partition rows, the MAC data of ports 3 and 7 adds
about 2,000 in each corner bin. The cause of the asymmetry between the
bank rows was not found in this run. Neither the clock tree nor global
routing with extra iterations was run on this placement.
