==================================================
top-09: top routed, streamed and signed off once
==================================================

1. Cause and fix
================

Run top-07 stopped in detailed routing with DRT-0255 at the pin edges of
the turned free lists, whose 0.024 um M4 pins can only be reached by a via
up to M5, and whose access vias fell between two M5 tracks
(``runs/top-07.rst``). The floorplan now moves each free list by less
than half a track pitch until its pins' centres lie on M5 tracks (commit
``f23747f``). Run top-09 takes the RTL of commit ``07f586e`` and the flow
of commit ``c36da80`` (``make top-final NUM_CORES=14``), on the views of
the routed partition of run port-06.

The first detailed iteration passed without DRT-0255 and ended with
112,409 violations after about 70 minutes. With four iterations set, the
second had reached 60% (82,845 violations) after another 55 minutes, and
the run was stopped so that the top could reach its GDS sooner. Commit
``c36da80`` set the router's end iteration to 1, which counts from zero,
so the route stage, run again from the global route, did two iterations:
112,409 and then 65,877 violations, in 8,695 s on 14 threads (peak
35.5 GB).

2. Figures
==========

The table gives the figures after each stage. Timing is at SS, with
estimated wires after the tree and global-route parasitics after global
routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree and hold repair
     - Global routing
   * - Hold buffers inserted
     - 4,642 (6,934 in run top-07)
     - \-
   * - core_clk setup WNS
     - -1,083.9 ps
     - -1,326.5 ps
   * - Hold WNS
     - -25.6 ps
     - -93.9 ps
   * - Overflow (tracks)
     - \-
     - 40,434 after eight extra iterations (22 H, 17 V at worst)
   * - Stage time
     - about 20 min
     - about 60 min (pin access and eight extra iterations)

Global routing reported::

    M2             3991514        941497           23.59%             7 /  1 / 8507
    M4             3926186        932913           23.76%             6 /  0 / 4387
    M6             3542389        890912           25.15%             7 /  0 / 4505
    M7             3776744        729735           19.32%             0 /  4 / 20708
    Total         24817314       7021237           28.29%            22 / 17 / 40434

The tree's balance step measured::

    clock_balance: partition pins at 483.4 ps, later than their window at 300 ps
    clock_balance: partitions arrival  482.2 ps, target  483.4 ps
    clock_balance: registers  arrival  702.0 ps, target  698.8 ps
    clock_balance: macros     arrival  617.6 ps, target  618.8 ps

The scan flush (``make scan-flush-top`` on ``3_place.odb``) passed every
chain of the placed top: chains 32 and 33 on ``core_clk`` with 6,071 and
6,072 flops, chain 34 on ``ring_clk`` with 142.

3. Routed top
=============

The route stage ended with 65,877 violations, and the finishing stage
streamed the GDS (``6_final.gds``, 286 MB) with the routed partitions
merged. The flow's final report measured a static drop of 13.69% on VDD
and 23.22% on VSS with its own supply model, against the 2% of the
specification at the top. ``runs/pictures/top-09-route.png`` is the
flow's final picture, scaled down: the router's violations lie mostly
along the spine between the bank rows and at the partitions' pins.

``make handoff`` then wrote the views of both levels under
``build/handoff``: the top's Liberty for each corner, in a session of its
own, and its abstract LEF, beside the GDS, netlist, SPEF and both modes'
SDC.
