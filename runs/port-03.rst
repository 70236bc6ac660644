=====================================================
port-03: cqf_port placed from its own design file list
=====================================================

1. Result
=========

The partition was rebuilt from its design description with the SDC that
gives every input, clocks included, a BUFx4 driving cell. It meets setup at
placement with nothing to spare, and the worst paths all start at
``core_rst_n``.

The figures are given below (slow corner, ideal clocks, scan_en held at 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - port-02
     - port-03
   * - core_clk WNS (ps)
     - +11.6
     - +0.2
   * - TNS (ps)
     - 0
     - 0
   * - Worst hold, ideal clocks (ps)
     - +10.9
     - +7.2
   * - Dequeue bus, pin to capture (ps)
     - +18.5
     - +14.6
   * - Enqueue bus, launch to pin (ps)
     - +76.0
     - +75.5
   * - Schedule inputs (ps)
     - +134.4
     - +133.4
   * - Cells after placement
     - 33,578
     - 33,721
   * - Standard-cell area (um2)
     - 5,475
     - 5,518

2. Paths
========

The worst core_clk path runs from the core reset pin through the transmit
FIFO's write enable into its storage::

    555.0  555.0 ^ input external delay
      1.9  556.9 ^ core_rst_n (in)
     38.5  626.1 v u_tx_fifo/_07738_/Y (INVx2_ASAP7_75t_SL)
     56.1  786.3 v u_tx_cells/_06674_/Y (OR5x2_ASAP7_75t_SL)
     41.5 1005.9 v u_tx_fifo/place3897/Y (BUFx6f_ASAP7_75t_L)
      0.0 1048.8 ^ u_tx_fifo/memory[1][40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
              0.2   slack (MET)

``core_rst_n`` arrives from the top's synchronizer in the west column and
is budgeted at 50% of the period, so only 490 ps are left for 13 levels of
write-enable logic inside. A reset register in the partition (one more
stage on ``core_rst_n``) would take the reset off every functional path
here, and it costs one cycle of reset release. The run changed nothing,
since the target at placement is met, and the fix is an RTL change.

The second kind of near path is ``deq_valid``: it passes five levels in
``port_tx_cells`` before ``slot_valid``, although both cell buses are meant
to be registered at both ends. A capture register would give it the
partition's full 25%.

Not checked here: hold with a clock tree, the fast corner, congestion.
