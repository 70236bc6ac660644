============================================
top-37: the top on the repaired RTL
============================================

1. Run
======

Run top-37 builds the top on the function repairs of commit ``d8c3892``
(``top_timer`` keeps the bin that drained before a stop, ``top_qman``
carries that bin's leftovers at the first boundary of a restart) and on
the partition views of run port-12, with the floorplan and settings of
run top-36: ``make top-cts NUM_CORES=8``, then ``make top-final
TOP_ROUTE=staged NUM_CORES=8``.

The first route stopped in the clock step::

    staged_route: 1031 clock nets on M6-M7
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_core_clk_feed_registers_south_east
    Error: staged_route.tcl, 225 staged_route: the clock nets alone leave 69 overflow markers

All 69 markers lay on one net, ``clknet_1_1_0_ring_clk``, at x = 363.1 um
over ``u_port2`` and ``u_port6``, where the partitions block M7: its
buffer, placed in the spine at (358.3, 220.1) um, drives the ring clock
pins on the west edges of ``u_port2``, ``u_port3``, ``u_port6`` and
``u_port7``. Commit ``86d121f`` routes the ring clock's tree with the
signal nets, since it has no rule and a 10 ns period. The route stage
then ran again from the same tree.

2. Figures
==========

The table compares the run with run top-36. Timing after routing is the
ECO stage's extracted reading, which repairs nothing (ECO_ROUNDS = 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-36
     - top-37
   * - Setup at SS after the tree
     - -195.1 ps
     - -245.6 ps
   * - Clock step, nets, overflow
     - 999, none
     - 1,009 (ring clock with the signal nets), none, but one core
       feed's rule dropped (GRT-0273)
   * - Signal nets, overflow after three extra iterations
     - 3,155 tracks
     - 4,422 tracks (M6 2,144, M4 1,781, M2 223)
   * - Timing at global route, SS
     - setup -352.1 ps, hold +1.3 ps
     - setup -235.8 ps, hold -208.8 ps
   * - Detailed-route violations after iterations 1 and 2
     - 49,433, 9,343
     - 51,251, 9,954
   * - Extracted setup, SS and FF
     - -367.0 ps, +29.8 ps
     - -393.1 ps on 2,302 endpoints, -37.0 ps on 30
   * - Extracted hold, SS and FF
     - -58.1 ps, -84.6 ps
     - -200.1 ps on 55 endpoints, -115.1 ps on 373
   * - Slew violations
     - 1,224
     - 1,815

3. Not checked
==============

The hold paths of -200.1 ps at SS were not traced. The clock step's
check counts overflow markers only, and did not stop on the dropped rule
of ``clknet_core_clk_feed_registers_south_east``, which a check of the
log for GRT-0273 would. The top's sign-off run (``make signoff-top
TOP_ROUTE=staged``) and the own checks other than the scan flush were
not run on this layout, and its picture was not drawn. ``make
scan-flush-top`` on its final database passed every chain (6,340, 6,340
and 142 flops). The top is not signed off.
