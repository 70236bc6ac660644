=============================================
top-27: the tree of run top-21 on run port-10
=============================================

1. Run
=====

Run top-27 is the top's clock stage (``do-cts``, on 4 threads) on the
placement of run top-21, main's RTL and settings, with the routed views
of run port-10. It took about 29 minutes, 17 of them in the four bounded
setup repair passes. The own clock checks then read the tree on estimated
wires, as run top-17 did::

    make own-views OWN_VIEW_TOP_STAGE=4_cts OWN_VIEW_PORT_STAGE=6_final
    make -k clock-tree skew-schedule OWN_TOP_NETLIST=build/own/views/cqf_top.v \
      OWN_TOP_SPEF_slow=build/own/views/cqf_top.spef OWN_TOP_SPEF_fast=build/own/views/cqf_top.spef \
      OWN_PORT_NETLIST=build/flow/cqf_port/6_final.v \
      OWN_PORT_SPEF_slow=build/flow/cqf_port/6_final.spef OWN_PORT_SPEF_fast=build/flow/cqf_port/6_final.spef
    make top-clocks OWN_STAGE=4_cts OWN_TOP_PARASITICS=placement

``build/flow/cqf_top`` pointed at the run's folder.

2. Figures
==========

The table compares the tree with that of run top-17, which was built on
the partition of run port-09.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-17
     - top-27
   * - Setup at SS after the tree and its repair
     - -231.7 ps
     - -186.6 ps, TNS -11.0 ns (``u_linkram``)
   * - Hold buffers inserted, share of cell area
     - 2,866, 1.66%
     - 1,766, 1.03%
   * - MAC input pins driven by a hold buffer
     - the MAC inputs padded in the channels
     - 0 of 592 (every one driven by its port)
   * - Partition pins, pin to sinks
     - 297.8 to 298.5 ps, 195.5 to 228.0 ps
     - 297.8 to 298.5 ps, 195.0 to 228.2 ps
   * - Insertion, unscheduled skew
     - 581.0 ps, 94.5 ps
     - 581.0 ps, 94.5 ps
   * - Top's unscheduled sinks from the partitions' mean
     - -21.6 to +72.9 ps
     - -21.3 to +73.1 ps
   * - Macro clock pins within 20 ps of -80 ps at SS
     - 48 of 48
     - 48 of 48 (-93.5 to -61.6 ps, -82.2 to -43.5 ps at FF)
   * - Port registers, clock slew at TT
     - 26.3 ps, 58.3 ps
     - 26.1 ps, 58.3 ps

The top's hold repair left every MAC input alone, so the change of run
port-10 holds after the top's tree, and 1,100 fewer hold buffers were
needed. The clock figures are those of run top-17 within 0.5 ps, and the
same two checks fail: the partition's own tree from pin to sinks starts
at 195.0 ps against 200 ps, and the largest register groups arrive up to
73.1 ps after the partitions' mean against 25 ps.

3. Not run
==========

Global and detailed routing were not run on this tree, since its
placement has 44,853 tracks of overflow (run top-21).
