==============================
top-03: cqf_top placed, no repair
==============================

1. Result
=========

The top was placed with the partitions of port-05 as hard blocks, with
timing-driven and routability-driven global placement off (top-01,
top-02). Every cell is legal and ``scripts/check_floorplan.py`` passes:
macro orientations, 8 um channels, 16 um bank channels, pin sides, the
halo of 1 um around every macro, and three chains (4,527 and 4,527 flops
on core_clk, 143 on ring_clk). Setup repair was stopped: the logic of the
top misses the period by up to 1.85 ns, so the figures below are of the
detailed placement alone.

Two flow changes came with this run. The detailed placer's improvement
step stopped with ``bad optional access`` after ``DPL-0200`` and 3,472
site alignment problems (rows cut around the turned register files), so
``ENABLE_DPO`` is off at the top. The check script now follows buffers
along the chains and the scan enable tree, since repair put 20 BUFx24 in
a row on scan_en and buffers on the long SI hops.

2. Figures
==========

The placed figures are given below (slow corner, ideal clocks, scan_en at
0, before setup repair). The first column used the partition's views as
written by port-05, the second the same placement timed again with views
written without a driving cell on the partition's clock ports (section 3).

.. list-table::
   :header-rows: 1

   * - Figure
     - port-05 views
     - Views with ideal clock ports
   * - core_clk WNS (ps)
     - -1,846
     - -1,846
   * - TNS (ns)
     - -5,454
     - -2,442
   * - Worst hold, ideal clocks (ps)
     - -912
     - +18.3
   * - Worst MAC clock (ps)
     - +217 (mac2_rx_clk)
     - -0.4 (mac3_rx_clk)
   * - Cells (own logic, placed)
     - 80,218
     - 80,218
   * - Standard-cell area (um2)
     - 12,761 (11.0% of the free area)
     - 12,761

Slew and length repair put 16,562 buffers on 4,975 nets.

3. Paths
========

The paths that the plan budgets are listed below with their worst slack,
timed with the corrected views.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Levels
     - Start and end
   * - Bank read, macro through the 8:1 mux
     - +420.8
     - \-
     - bank 3 half 1 to ``read_data[328]``
   * - Chain walk loop, link RAM to link RAM
     - +36.1
     - \-
     - link RAM 3 to link RAM 6
   * - Chain walk, link RAM to any register
     - -1,172.8
     - 44
     - link RAM 3 to ``u_bufmgr`` bank 4 ``pop_ptr[6]``
   * - Bank address, arbiter to macro
     - -1,722.9
     - 52
     - ``u_timer`` ``cyc_tx_bin[11]`` to bank 4 half 0
   * - Rotation, queue manager to itself
     - -409.5
     - 39
     - ``count[6][8]`` to ``count[0][35]``
   * - Enqueue cell bus, top to partition
     - +214.3
     - 13
     - ``enq_ready[3]`` to ``u_port3``
   * - Dequeue cell bus, top to partition
     - -404.3
     - 5
     - ``read_data[374]`` to ``u_port3``

The worst core_clk path crosses five units in one cycle::

    u_timer/cyc_tx_bin[11] -> u_qman (rotation) -> u_dequeue (issue,
    11-bit compare) -> u_bufmgr (bank other than the one read) ->
    u_enqueue (allocation) -> u_bufmgr/g_bank[4].pop_ptr[6]
    2898.5  data arrival time, 55 cells

No placement closes that. The allocation and the pop pointers take the
dequeue's issue decision and the rotation of the same cycle; registering
the issued bank (D0) before the allocation uses it, and the boundary
flags before the arbiter uses them, would cut it into paths of about 15
levels.

The first views were written with the SDC's BUFx4 on the clock ports.
Before the partition's clock tree that cell drives all 7,600 clock pins
(1,136 fF), and the model took it as clock tree delay::

    -1081.7   -4.1   macro clock tree delay

The SDC now leaves the clock ports undriven while the views are written,
and the clock tree delay of the model is 0. The dequeue path still ends on
a 183 fF net that reaches six partitions (1,234.5 ps of wire), which setup
repair would buffer.

4. Congestion
=============

Global placement estimated 27% of its tiles over capacity (top-02). No
global route was run, so the figure stands unconfirmed. The picture of
the placement shows the top's logic drawn to the west column (the 64
``time_ns`` pins, the ring and the timer) and along the spine, with the
east end of the spine empty.

5. Not checked
==============

Setup repair, hold with a clock tree, the fast corner, global routing and
the partition's view after its own clock tree.
