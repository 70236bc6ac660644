=======================================================
top-04: cqf_top after the read decision left allocation
=======================================================

1. Cause and fix
================

Run top-03 missed core_clk by 1.85 ns on a path that crossed the timer,
the queue manager, the dequeue's issue decision, the buffer manager's
bank choice and the enqueue's allocation in one cycle, into the free
lists' pop pointers (55 cells). Commit ``b75c8bf`` moved the bank read
from D0 to D1, where it is addressed from D1's registers, decided the
read yield at the grant, and made the counters select among sums prepared
from registers. The worst mapped depth of the top fell from 33 to 25
levels.

Both levels were rebuilt from synthesis by ``make place`` with the flow of
commit ``233506c`` and the RTL of commit ``b75c8bf``. The partition's
views come from the rebuilt partition, which placed at the same figures as
port-05 (core_clk WNS +30.6 ps, dequeue bus +30.6 ps, enqueue bus +84.7
ps, schedule inputs +164.3 ps).

2. Figures
==========

The placed figures before setup repair are compared below (slow corner,
ideal clocks, scan_en at 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-03
     - top-04
   * - core_clk WNS before repair (ps)
     - -1,846
     - -922.7
   * - Violating endpoints
     - 7,338
     - 3,952
   * - Own logic after synthesis (cells)
     - 69,551
     - about 69,000
   * - Cells after detailed placement
     - 80,218
     - 81,158

Setup repair then ran as ``repair_timing -repair_tns 100 -setup``, and its
trace shows the paths that remain::

       Iter |    WNS   |   StTNS    | Worst
         0* | -922.665 |  -290884.5 | u_buffer/g_bank[3].g_half[1].u_sram/u_macro/addr_
       200* | -551.193 |  -204336.9 | u_qman/count[3][8]$_DFFE_PP_/D
       710* | -364.797 |  -132434.5 | u_bufmgr/free_cells[11]$_SDFFE_PN1P_/D
       750* | -356.766 |  -128951.8 | (last iteration before the stop)

The repair was still gaining about 0.2 ps an iteration with 3,952
endpoints open, so it was stopped and no repaired database was kept.

3. Remaining paths
==================

The endpoints that repair meets are, in order: the bank address (the D1
address register to the 16 bank macros across the spine), the queue
manager's bin counts, and the buffer manager's free-list counts and
free-cell count. The RTL changes that follow are: a register copy of the
D1 address per bank row next to the banks, the cap flags computed at E1
for each egress port so that E2 only selects, the bank candidates
registered a cycle ahead without the bank popped in that cycle, and the
drain flags registered from the counts' next state.

4. Not checked
==============

The repaired timing, hold with a clock tree, the fast corner and global
routing.
