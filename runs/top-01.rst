==========================================
top-01: first placement of cqf_top (stopped)
==========================================

1. Setup
========

The top was synthesized with the partition as a hard block (its abstract
from port-03, 145.8 x 72.9 um) and floorplanned by
``flow/cqf_top/floorplan.tcl``: eight partitions, 16 bank macros, eight
link RAMs and eight free lists, all placed by query and fixed. The run was
stopped in global placement, since the partition shrank (port-04) and the
die had to follow, and since the placement was not converging in a useful
time.

2. Synthesis
============

The top's own logic came out at 80,078 cells (9,726 um2, 9,433 flops),
against 18,000 planned and the specification's bar of 36,000. The cells
per unit are given below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_timer``
     - 23,203
   * - ``u_ring``
     - 12,856
   * - ``u_qman``
     - 11,379
   * - ``u_buffer``
     - 9,495
   * - ``u_linkram``
     - 9,210
   * - ``u_bufmgr``
     - 7,631
   * - ``u_enqueue``
     - 5,372
   * - ``u_dequeue``
     - 914

3. Floorplan
============

Setup repair before placement sat at the free-list write data for minutes
without moving, because it cannot buffer and one AOI21 drove 64 pins::

    64 1646.0 1839.0 ^ u_bufmgr/_08070_/Y (AOI21x1_ASAP7_75t_L)
       0.0 1839.0 ^ u_bufmgr/g_bank[0].u_rf/u_macro/wdata_in[5] (fakeregfile_64x64)
              -811.4   slack (VIOLATED)

The top now only removes the synthesis buffers before placement
(``REMOVE_ABC_BUFFERS``), and the stock metrics reports, which took over
two minutes a stage, are skipped. The floorplan check passed on macro
count, orientation, channels (8 um between partitions, 16 um in each
bank) and pin sides.

4. Global placement
===================

The first timing-driven pass repaired the long wires of a 650 um die::

    [INFO RSZ-0037] Found 5859 long wires.
    [INFO RSZ-0038] Inserted 23554 buffers in 6646 nets.

It took 15 minutes, and a second pass was to follow. The routability
loop then reverted six times on the estimated congestion::

    [INFO GPL-0042] Number of overflowed tiles: 182703 (22.43%)
    [INFO GPL-0043] Average top 0.5% routing congestion: 1.6173

Timing-driven global placement is now off at the top. The resize step and
the setup repair after detailed placement do the same work once.

5. Not reached
==============

No placed timing, no detailed placement and no congestion map came out
of this run. The estimated overflow needs a global route to be judged.
