=============================================
top-38: a trunk for the ring clock (trial)
=============================================

1. Run
======

Run top-38 starts from run top-37's placed top (the repaired RTL of commit
``d8c3892``, run port-12's views) and builds the ring clock's tree as a
trunk of its own in ``clock_trunk.tcl``, in place of the tree builder's
tree: an entry buffer at the ``ring_clk`` port, a run down the west
column and along the middle to a centre node midway between the eight
ring pins, a node for each row and each pair of partitions on the core
clock's branch lines (``CLOCK_RING_OFFSET`` = 6 um further inward), and a
tap in the row channel at the corner of each partition's west edge. The
top's 145 ring registers hang on a tap of their own behind two feed
nodes, and the tree builder makes only their tree. The staged route
routes the trunk with the clock nets, on M6 and M7, and the taps' nets to
the pins with the signal nets. The flow is that of commit ``d385686``,
run on a copy of run top-37's build up to placement: ``make top-cts
NUM_CORES=8``, then ``make top-final TOP_ROUTE=staged NUM_CORES=8``.

2. Trials of the tree
=====================

The arrivals below were read after the tree, on the placement's wire
estimate, by an OpenSTA session on ``4_cts.odb`` (set_rc.tcl,
``estimate_parasitics -placement``); they are not routed figures.

.. list-table::
   :header-rows: 1

   * - Tree
     - Ring pins of the eight partitions
     - Top's ring registers
     - Ring hold, SS and FF
   * - Centre on the core clock's centre, taps beside the pins
     - 546.1 to 627.8 ps (the east pairs 80 ps early)
     - 709.1 to 757.2 ps
     - +12.5 ps, -5.3 ps
   * - Centre midway between the ring pins
     - 537.7 to 541.4 ps
     - 609.9 to 658.0 ps, mean 646.2 ps
     - +10.1 ps, -2.4 ps

Neither tree has delay buffers (no CTS-0036), where run top-37's tree
builder added 36. With the taps beside the pins in the side channels, the
staged route's clock step stopped on 138 overflow markers, 34 or 35 on
each of the four pair nets, which crossed ``u_port2``, ``u_port3``,
``u_port6`` and ``u_port7`` on the clock layers instead of running down
the side channels. The taps were then moved into the row channel, and
their nets to the pins go with the signal nets.

3. Global route
===============

The clock step routed 1,004 clock nets on M6 and M7 without overflow; the
router dropped the rule of ``clknet_core_clk_feed_registers_south_east``
(GRT-0273), as in run top-37. The signal nets left 4,559 tracks of
overflow after three extra iterations (3,639 markers), against 4,422 in
run top-37. Timing at global route, SS: setup -256.1 ps (top-37
-235.8 ps), hold -1.8 ps (top-37 -208.8 ps).

4. Detailed route and extraction
================================

Detailed routing left 50,932 and then 9,422 violations after its two
iterations (run top-37: 51,251 and 9,954). The ECO stage's extracted
reading, which repairs nothing (ECO_ROUNDS = 0):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-37
     - top-38
   * - Setup at SS
     - -393.1 ps on 2,302 endpoints
     - -410.1 ps on 2,125
   * - Setup at FF
     - -37.0 ps on 30
     - -153.7 ps on 74
   * - Hold at SS
     - -200.1 ps on 55
     - -35.3 ps on 26
   * - Hold at FF
     - -115.1 ps on 373
     - -58.5 ps on 366
   * - Slew, capacitance violations
     - 1,815
     - 1,809, 3

The ring's hold misses are gone from the worst figures; setup at FF is
worse, for the reasons of section 5.

5. Worst setup paths at FF
==========================

An OpenSTA session on ``6_final.odb`` with its SPEF read the worst setup
paths at FF. They are reset fan-out paths from ``core_rst_top_q``, through
its buffer tree, into the dequeue's ``deq_valid`` registers and the buffer
manager's free-list pointers. The worst ends with a 712 ps slew on the
last wire into ``u_dequeue/deq_valid[7]``::

      2    6.45   44.09  223.76  818.72 v load_slew12440/Y (BUFx24_ASAP7_75t_SL)
     24   49.84   27.50  111.52 1034.76 v load_slew12434/Y (BUFx24_ASAP7_75t_SL)
      1   63.46   11.32   33.86 1355.20 v wire9769/Y (BUFx16f_ASAP7_75t_SL)
                 712.04  236.51 1591.71 v u_dequeue/deq_valid[7]$_SDFF_PN0_/D
                                -153.75   slack (VIOLATED)

6. Not checked
==============

The ring's routed arrivals, the worst setup paths at SS, its sign-off
run and the own checks were not read. The flow went to the main line,
and the next layout, run top-39, carries it on the repaired RTL.
