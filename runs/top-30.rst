=====================================================
top-30: trial route with every clock rule dropped
=====================================================

1. Cause and trial
==================

The stock global route of the top never ended: with overflow left after
its extra iterations, the router drops one non-default rule (GRT-0273)
and starts its iterations again (run top-17). The tree has 89 nets on a
rule, the trunk's 22 among them, and ``flow/scripts/clear_ndr.tcl``
keeps the trunk's. Run top-18's trial, without extra iterations, left
75,578 tracks of overflow. Run top-30 routes the tree
of run top-27 (RTL of commit ``ea3a44e``, partition of run port-10) with
every rule dropped before global routing, congestion allowed and three
extra iterations (``flow/scripts/congested_route.tcl`` in its first
form, without the clock layer setting), then detailed routing for three
iterations (``DETAILED_ROUTE_END_ITERATION=2``) without antenna rounds,
on 8 threads. No repair ran after global routing, and finishing was not
run.

A second global route with 30 extra iterations ran beside it. It was
stopped after 53 minutes in its tenth iteration: the router had not
ended, so overflow was still left.

2. Figures
==========

The table gives the figures of the trial beside those of run top-10, the
last top that the flow routed, on the RTL before the buses were
re-pipelined.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-10
     - top-30
   * - Global-route overflow (tracks)
     - 45,603
     - 5,878 (M6 2,707, M4 2,025)
   * - Setup and hold at global route, before repair
     - -1,350.9 ps, -142.6 ps
     - -290.9 ps, -267.8 ps
   * - Detailed-route violations by iteration
     - 126,181, 68,652
     - 60,737, 19,133, 17,317
   * - Detailed-route peak memory
     - 36.6 GB
     - 34.2 GB
   * - Detailed-route time
     - \-
     - 42.7, 49.0 and 19.1 minutes (1 h 51 in all)

The global route reported::

    M4             3879740        843944           21.75%             5 /  1 / 2025
    M6             3474922        890993           25.64%             5 /  1 / 2707
    Total         24531232       6418876           26.17%            16 / 16 / 5878

Binned by 40 um, the overflow left lies in the spine's centre (784 and
706 tracks, buffer manager and link RAM nets) and over the south bank
row at x = 240 to 320 um (545 and 327, the read mux's column nets).

3. The macros' clock
====================

Hold at global route misses by up to -267.8 ps on 2,119 endpoints, 1,635
of them the banks' write data at FF. The macros' clock now arrives about
200 ps after the write registers' instead of 80 ps before::

    clkbuf_core_clk_feed_macros/Y    32.2   182.9   (FF)
    clkbuf_core_clk_macros_0/Y      390.1   573.0
    u_sram/u_macro/clk                      619.4
    write_column_q[503]/CLK                 411.4

The feed to the macros' taps is a trunk net of 13 pins over 300 by 150
um. Without its double-width rule, and with clock nets allowed down to
M4, its wire takes about 400 ps more than the estimate before routing,
which puts clock nets on M5 (``flow/scripts/set_rc.tcl``). The route
script now keeps clock nets on M5 to M7.

4. Outcome
==========

With the clock rules dropped at once, the global route of the
re-pipelined buses ends with 5,878 tracks of overflow after three extra
iterations, an eighth of the placed figure, and detailed routing ends
with 17,317 violations, a quarter of run top-10's. The overflow left is
local to the spine's centre and the south bank row's read nets. The
layout is not adopted, since it carries the hold misses of section 3
and no repair. The top's flow gains the route mode ``TOP_ROUTE =
congested``, which runs this script with clock nets on M5 to M7 and two
detailed iterations (run top-32).
