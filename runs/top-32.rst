=====================================================
top-32: main through the congested route mode
=====================================================

1. Run
======

Run top-32 builds main after the merge of the buffer manager's
per-outcome pairs (commit ``8724707``) on the partition of run port-10,
through the flow's own stages: ``make top-cts NUM_CORES=5``, then ``make
top-final TOP_ROUTE=congested NUM_CORES=8``. The route mode drops every
clock rule before global routing, keeps clock nets on M5 to M7, allows
congestion with three extra iterations and ends detailed routing after
two iterations (``flow/scripts/congested_route.tcl``, run top-30).

2. Figures
==========

The table gives the figures of each stage at SS beside those of run
top-27, the tree on the RTL before the per-outcome pairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-27
     - top-32
   * - Placed setup, ideal clocks (``make top-report``)
     - -166.9 ps, TNS -7.7 ns (run top-21)
     - -79.3 ps, TNS -5.7 ns
   * - Standard-cell area after placement
     - 16,719 um2 (run top-21)
     - 16,529 um2 (99,509 cells)
   * - Setup and hold after the tree and its repair
     - -186.6 ps, +10.0 ps
     - -141.5 ps, +9.4 ps
   * - Hold buffers inserted after the tree
     - 1,766
     - 1,054
   * - Global-route overflow after three extra iterations
     - \-
     - 6,130 (M6 3,268, M4 1,887)
   * - Setup and hold at global route, before repair
     - \-
     - -412.7 ps (TNS -134.9 ns), -114.6 ps
   * - Detailed-route violations by iteration
     - \-
     - 58,803, 17,926 (1 h 27 in all, peak 33.4 GB)
   * - Routed setup at SS, extracted (ECO stage's report)
     - \-
     - -542.9 ps on 2,305 endpoints (TNS -213.4 ns)
   * - Routed hold at FF, extracted
     - \-
     - -141.8 ps on 1,568 endpoints
   * - Slew and capacitance violations, routed
     - \-
     - 1,450 and 2

The own clock checks on the tree with estimated wires (the recipe of
``runs/clock-01.rst``) gave::

    clock_tree: FAIL, 9 of 21 items failed
      partition pin to sinks 195.0 to 228.2 ps (200 to 240), pins 298.0 to 298.7 ps
      top's 12658 unscheduled sinks -19.3 to +75.9 ps from the partitions' mean 508.1 ps (within 25)
      insertion at most 584.0 ps, unscheduled skew 95.2 ps
    skew_schedule: PASS, 0 of 55 items failed
    top_clocks: FAIL, 1 of 23 items failed
      clock slew at TT 133.2 ps at u_buffer/read_data[1470]$_DFF_P_/CLK (at most 60), 10 of 12803 pins over
    hold_buffers: PASS, 1807 cells, 1.07% of standard-cell area

The ECO stage, which repairs nothing at the top (``ECO_ROUNDS = 0``),
reported on the routed, extracted layout::

    eco: before  slow  setup -542.9 ps, 2305 under 0 ps (213369.9 ps short)   hold  -89.7 ps, 332 under 0 ps (8635.3 ps short)
    eco: before  fast  setup -115.5 ps,  93 under 0 ps (4916.4 ps short)   hold -141.8 ps, 1568 under 0 ps (45776.9 ps short)
    eco: before  slew 1450, capacitance 2, fanout 0 violations
    eco: before detailed-route violations 17926

3. Clock after global routing
=============================

The estimate before routing puts the tree's registers about 500 ps
after the clock's entry at SS. On the global route they lie far apart,
and the worst paths in both directions are clock skew, not logic::

    setup  u_linkram/read_addr_q[10] (clock at 800.0 ps) to the link RAM
           read gate of bank 7 (394.9 ps), SS, -412.7 ps
    hold   write_column_q[20] (463.6 ps) to write_select_q[40] (658.2 ps),
           FF, -109.7 ps

With the trunk's double-width rule dropped and its nets and the register
trees routed around the congested spine, the tree's delays no longer
follow the plan that the taps were balanced to. The tree's nets have to
be routed ahead of the signal nets, with their rules kept and without
detours, before the top's timing after routing can be judged.

4. Trunk rule kept
==================

A second global route of the same tree kept the trunk's double-width rule
(``clear_ndr.tcl`` alone, clock nets on M5 to M7, three extra
iterations). Under the overflow left, the router dropped the rule of one
trunk net a round, each round with its three iterations: in 45 minutes it
had dropped 8 of the 22 (the register feeds north-west and north-east,
``trunk_1``, the macros' feed and the taps of ``u_port4`` to
``u_port7``), and it was stopped. Keeping the rule through a congested
global route is not possible with the stock router, so the trunk has to
be routed, or its tracks reserved, before the signal nets.

5. Finishing
============

The finishing stage streamed the GDS with the routed partitions of run
port-10 merged. Its final report measured a worst drop of 41.5 mV on VDD
and 37.4 mV on VSS with the flow's own supply model, which is not the
sign-off analysis. ``runs/pictures/top-32-route.png`` is the flow's final
picture, scaled down: the router's violations lie along the spine's west
end and centre and at the south bank row's pin edges. No sign-off run,
flat timing or hand-off build has read this layout.

.. image:: pictures/top-32-route.png
