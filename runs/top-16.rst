==================================================
top-16: soft blockages over the bank channels
==================================================

1. Cause and fix
================

About half of run top-15's listed overflow lay in the south bank row, on
M2 and M4, which the macros leave only in the 24 um bank channels. Global
placement had put the read tree there: the column selects and merges of
the read mux sat in the south bank row's channels (centroids at y = 126 to
143 um, inside the row at 101 to 185 um), and the write merges in the
north bank row's (y = 266 to 270 um, inside 254 to 338 um), among the
macros' pins. Commit ``d93502d`` puts a soft placement blockage over each
bank channel, which global placement respects and legalization and
repair do not. Run top-16 is run top-15 with that change, from the same
synthesis, on 6 threads.

2. Figures
==========

The table compares the placed top with run top-15, at SS with placement
parasitics and ideal clocks (``make top-report``), and the overflow of
``make top-congestion``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-15
     - top-16
   * - Worst setup after four repair passes
     - -162.5 ps
     - -199.9 ps
   * - Total negative slack
     - -10.8 ns
     - -7.8 ns
   * - Failing endpoints after repair
     - 268
     - 182
   * - Grant (E0), write merge (E2)
     - +24.5 ps, +16.6 ps
     - -25.7 ps, +66.8 ps
   * - Chain walk loop
     - +140.0 ps
     - +30.9 ps
   * - Cells, standard-cell area
     - 100,404, 16,340.9 um2
     - 102,298, 16,758.3 um2
   * - Global-route overflow
     - 207,018
     - 101,952
   * - Overflow on M2, M4, M6, M7
     - 65,627, 87,499, 17,784, 23,403
     - 23,871, 32,362, 9,738, 23,343

The read tree now stands at the channels' mouths, in the spine and in the
row channel below the south banks. The worst path is again the buffer
manager's candidate pair (``pair_second_q[5]``, -199.9 ps).

.. image:: pictures/top-16-place.png

3. Where the overflow is
========================

The overflow listed by tile, in bins of 40 um, is below.

.. code-block:: text

          x:   160   200   240   280   320   360   400   440   520   560
   y 400       981   300     9   591   799    46    51   841   559  1918
   y 360         4     9    22    51     0     0     3    22   475  1617
   y 200       186    89  1022  3920  1503  1894    31    72     0     0
   y 160       613   838   706  1064   513   546    42   481     0     0
   y 120        22   745   874  1089   899   447   362   278     0     0
   y  40         8     2     3    24     6    11     0    24   484  1556
   y   0       788   224    28   459   715    42    50   688   615  2061

Three places are left. The spine around the link RAMs (up to 3,920 in
one bin) holds the control units and the read data copies. The two
outer rows of bins along the die's north and south edges hold the MAC
wires between the die pins and the partitions' pins 2.16 um away. The
tiles there straddle the partitions' edges, whose obstructions probably
leave them little capacity; this was not checked layer by layer. The east ends of both partition rows (ports 3 and 7) hold both.
Global routing with extra iterations, the clock tree and detailed routing
were not run on this placement: with about 100,000 tracks of overflow
before extra iterations, the top does not yet meet the condition for
detailed routing.

4. Clock tree on this placement
===============================

The trunk of run clock-01 was built on this placement once
(``make top-cts`` on 4 threads), after its merge. It found 8 partition
pins, 48 macro clock gates and 10,614 registers on core_clk and built 11
register taps. Hold repair after the tree then started at -1,771.9 ps, on
the scan input of ``u_buffer/g_write_column[0].write_column_q[99]``, and
the run was stopped. The tree builder was given only the trunk's tap
nets (``-clk_nets``), so the nets behind the four write-column clock
gates, 512 registers each, which the re-pipelined buses added, got no
tree of their own. Gated register nets have to be listed to the builder
as well before the trunk can serve this RTL.
