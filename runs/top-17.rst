===========================================================
top-17: unbuffered ports, gated register trees, global route
===========================================================

1. Cause and fix
================

Run top-16 left two problems. A third of its global-route overflow lay
along the north and south edges of the die, and the clock trunk left the
four write-column clock gates of the buffer without a tree (hold
-1,771.9 ps). Run top-17 is the build of commit ``cc26dc4`` in ``build/``, by
``make top-cts`` on 6 threads and ``make top-route`` on 8, on the
partition of run port-09, whose new ECO stage passed it through unchanged
("eco: nothing to fix").

- **MAC nets along the edge gap.** The congestion report of run top-16
  named MAC nets (``mac0_rx_data[19]``) and the nets of the flow's port
  buffers (``net285``) in the tiles between the die edge and the
  partitions. Each MAC port faces its partition's pin 2.16 um away, but
  its port buffer stood in the nearest row, in the west column or a
  channel between partitions (``input286`` at x = 39.4 um for partition
  0 at x = 42.2 um), so every MAC net ran along the gap and back. The
  top's ports are now left unbuffered (``DONT_BUFFER_PORTS = 1``).
- **Gated register nets.** The trunk now finds every register clock gate
  on core_clk, gives each a tap from the nearest register feed and lists
  its output net to the tree builder, which builds only on the nets it
  is given. clock_taps.tcl balances the gates' registers with the other
  register groups.
- **MAC input hold.** The first tree on this placement stopped with
  DPL-0036: hold repair had put 368 buffers on the unbuffered MAC inputs
  inside the edge gap, which has no rows, and the legalizer's default
  reach of 27 um did not find one. The partition's timing view asks for
  15.7 ps of hold at ``mac_rx_data`` at SS, plus the 8 ps uncertainty,
  against 2 ps of wire (-26.9 ps on ``u_port0/mac_rx_data[21]`` at
  placement). Legalization after the tree now reaches 80 um, into the
  channels beside the partitions.
- **Setup repair on the tree.** The top's setup is now repaired after
  the tree too, in four bounded passes (top_cts.tcl).

2. Figures
==========

The table compares run top-17 with run top-16 at SS. Placement figures
are from ``make top-report`` (ideal clocks), the tree's from the flow's
log of the clock stage (estimated wires, propagated clocks), and the
overflow from ``make top-congestion``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-16
     - top-17
   * - Placed worst setup, TNS
     - -199.9 ps, -7.8 ns
     - -168.4 ps, -7.6 ns
   * - Cells, standard-cell area placed
     - 102,298, 16,758.3 um2
     - 101,108, 16,722.7 um2
   * - Global-route overflow before extra iterations
     - 101,952
     - 52,070
   * - Overflow on M2, M4, M6, M7
     - 23,871, 32,362, 9,738, 23,343
     - 10,941, 22,540, 6,884, 1,788
   * - Worst setup after the tree and its repair
     - not built
     - -231.7 ps, TNS -12.5 ns
   * - Hold after the tree, hold buffers
     - -1,771.9 ps when stopped
     - +9.4 ps, 2,866 buffers

The worst setup path is again the buffer manager's candidate pair, from
``u_bufmgr/g_bank[7].issue_push_index[0]`` to ``pair_second_q[0]``
through eight wire buffers across the spine (-168.4 ps placed). The four
setup repair passes after the tree took it from -237.9 to -228.0 ps, and
hold repair and legalization left -231.7 ps.

3. Clock tree
=============

The own clock checks read the tree on estimated wires (the top's views
written from ``4_cts.odb`` by ``make own-views OWN_VIEW_TOP_STAGE=4_cts``
and the routed partition of run port-09), as run clock-01 did:

.. code-block:: text

   PASS  u_port0/core_clk pin at 298.3 ps (290 to 310)
   FAIL  u_port0 pin to sinks 195.5 to 228.0 ps over 6720 sinks (200 to 240)
   FAIL  top's 12658 unscheduled sinks -21.6 to +72.9 ps from the partitions' mean 508.1 ps (within 25)
   PASS  core_clk insertion at most 581.0 ps to any sink (at most 595)
   PASS  core_clk unscheduled skew 94.5 ps over 66418 sinks (at most 100), 48 scheduled sinks left out
   skew_schedule: PASS, 0 of 55 items failed
   PASS  clock slew at TT 58.3 ps at u_dequeue/deq_valid[3]$_SDFF_PN0_/CLK (at most 60), 0 of 12803 pins over
   PASS  registers at the top's ports at SS within 26.3 ps of the mean 541.1 ps (at most 55.6)
   PASS  cqf_top hold buffers: 2866 cells, 292.1 of 17546.5 um2 standard-cell area = 1.66% (under 10%)

The eight partition pins lie at 297.8 to 298.5 ps. The four gated trees
arrive 6 to 51 ps after the partitions' mean sink arrival, and the
largest register groups (2,026 and 2,229 sinks, placed densely in the
west of the spine) up to 72.9 ps after it. The tap balancing can only
delay a group, so a group whose own tree is deeper than the partitions'
stays late. All 48 macro clock pins land within 20 ps of their -80 ps
at SS (-94.6 to -74.4 ps, -82.7 to -57.3 ps at FF). The partition's own
tree starts at 195.5 ps, below the window's 200 ps, as in run clock-01.

4. Global route
===============

Global routing did not converge. The stock step (30 extra iterations, no
congestion allowed) was stopped in its 11th extra iteration after about
50 minutes, at about 4 minutes an iteration. A copy with 10 extra
iterations and congestion allowed ended its tenth with overflow left, and
then started the iterations again after taking the non-default rule off
one trunk net::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_core_clk_feed_registers_north_west
   [INFO GRT-0102] Start extra iteration 1/10

It was stopped in its fifth iteration of that second round. The router
reports its overflow only at its end, so neither run gave a figure; the
first pass of run top-17's tree without extra iterations leaves 76,804
tracks of overflow (run top-18).

5. Where the overflow is
========================

The overflow listed by tile in bins of 40 um, from ``make
top-congestion`` on the placed database, is below.

.. code-block:: text

          x:   160   200   240   280   320   360   400   440
   y 280        17    85   209   491   666   128    39     8
   y 240      1750   729    84   174    91     8   164   700
   y 200       300   155  1342  4481  1713  2561    42   132
   y 160      1150  1019   984  1954   552   765    38   756
   y 120        51  1005  1227  1285   977   567   465   331
   y  80        18    18   402   343    36    70    58   135

The edges of the die are clear. What remains lies in the bank field and
the spine, in two kinds of tile:

- Vertical tiles on the macros' pin edges, where the repair stacked the
  write data's buffers on one x (run top-19 spreads them).
- Horizontal tiles in the spine between x = 280 and 400 um, where the
  link RAMs stand. They take M2 and M4 of the spine, through which the
  east write merge (``u_buffer/write_east``), the east read merge, the
  bank data and the link RAMs' own nets cross to the centre. That is a
  floorplan matter, and it is not changed by this run.

6. Not run
==========

Detailed routing, finishing and sign-off were not run on this build,
because global routing did not end without overflow. The routed figures
of ``signoff/pending`` remain those of run top-10.

.. image:: pictures/top-17-place.png
