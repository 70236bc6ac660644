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

4. Sign-off checks on the routed top
====================================

Before the whole run of section 5, two partial runs on the routed
database (``signoff run signoff/cqf_top.toml --only timing`` and
``--only placement,macros,grid,routing,antenna``, each with its own
``--out``) gave these lines before the routing check had ended::

    PASS  placement    4 of 4 items passed, 136 s
    PASS  grid         7 of 7 items passed, 683 s
    PASS  macros       19 of 19 items passed, 1302 s
    PASS  parasitics   3 of 3 items passed, 1480 s
    PASS  corners      11 of 11 items passed, 1484 s
    FAIL  electrical   1 of 13 items passed, 1480 s
            fail slew/func/SS: 4791 pins over; worst u_buffer/u_write_mux.g_column[3].u_select/_736_/B1 0.9107 ns (at most 0.32)
            fail capacitance/func/SS: 56 pins over; worst u_buffer/_09826_/Y 111.9 fF (at most 92.16)
    FAIL  slack        30 of 42 items passed, 1484 s
            fail setup/func/SS: -1.3941 ns (at least 0), u_bufmgr/round_robin[1]$_SDFFE_PN0P_/QN to u_buffer/g_bank[7].g_half[1].u_sram/u_macro/addr_in[4]; 6082 of 35933 endpoints miss, by 3423 ns in all
            fail output_setup/func/SS: -0.20202 ns (at least 0), u_port3/scan_out[0] to scan_out[12]; 3 of 612 endpoints miss, by 0.2743 ns in all
            fail hold/func/SS: -0.06219 ns (at least 0), u_linkram/g_bank[6].slot_index[0]$_DFFE_PP_/QN to u_linkram/g_bank[6].u_rf/u_macro/wmask_in[32]; 131 of 35914 endpoints miss, by 2.926 ns in all
            fail hold/func/FF: -0.10018 ns (at least 0), u_linkram/g_bank[2].slot_index[0]$_DFFE_PP_/QN to u_linkram/g_bank[2].u_rf/u_macro/wmask_in[32]; 856 of 35914 endpoints miss, by 18.26 ns in all

The slack and electrical misses stand in ``signoff/pending``. The worst
setup path is the one that branch ``top-timing-2`` removes.

Flat timing of both routed levels (``make own``) gave setup -1,394.1 ps
on 6,945 endpoints and hold -619.6 ps on 832 at SS, and setup -815.5 ps
and hold -470.8 ps at FF. Shift setup passes (+698.9 ps). The other own
checks of that run had not ended when this record was written.

5. Whole sign-off run, cut off
==============================

A whole run, ``signoff run signoff/cqf_top.toml -j 12 --record``, was
started on the routed top. It was cut off in its DRC check, about 50
minutes in, when the machine it ran on stopped; its log, its record and
the build folder went with it, so the tool's own lines cannot be quoted
here and no row of ``runs/signoff.csv`` comes from it. The figures below
were read from its log while it ran.

The checks that had ended before the stop:

- not applicable: frozen, rebuilt and antenna;
- passed: lock, design (14 of 14), bench (30 of 30), structure (6 of 6),
  coverage (3 of 3), equiv (6 of 6), placement (4 of 4), crossings (9 of
  9, on the routed netlist), gatesim (20 of 20), mutants (2 of 2), grid
  (7 of 7), parasitics (3 of 3) and corners (11 of 11);
- failed: size (72,780 cells against 54,000), rtl (4 of 6, the pairing
  of ``cqf_top:rtl``), electrical (1 of 13) and slack (30 of 42).

Electrical: slew over its limit on 4,791 pins at SS (worst 0.911 ns),
1,316 at TT and 972 at FF; capacitance over on 56, 56 and 60 pins, worst
112.2 fF against 92.16 fF. Slack: setup at SS -1,394.1 ps on 6,082 of
35,933 endpoints, at TT -916.3 ps on 4,762 (``enq_ready[1]`` into
``write_data_q[220]``), at FF -763.0 ps on 2,678; the output budget of
``scan_out[12]`` -202.0 ps at SS, -85.4 ps at TT and -25.8 ps at FF;
hold -62.2 ps on 131 endpoints at SS, -81.4 ps on 254 at TT and
-100.2 ps on 856 at FF, the same in the shift mode.

The macros, routing, power, drop, DRC, LVS, clocks, sdc, constrained,
exceptions, levels, goals and faults checks had not ended, so they stay
unmeasured on this layout.
