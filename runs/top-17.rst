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
