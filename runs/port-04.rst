===================================================
port-04: cqf_port with eight stream-table entries
===================================================

1. Result
=========

The stream table went from 16 to 8 entries in the RTL. The synthesized
partition shrank, and the outline was sized again so that it starts at
54%. The top uses this outline. Its views come from port-05, the same
partition rebuilt after the SDC gave the scan ports half a period in
functional mode (setup WNS +30.6 ps, 4,757 um2).

``scripts/check_floorplan.py`` caught the old outline in CI
(``make ci-flow``), before the outline was changed::

    FAIL  start utilization 47.0% (scan flops in) within 54% +- 2 points

The synthesized netlist is given below.

.. list-table::
   :header-rows: 1

   * - Item
     - 16 entries (port-03)
     - 8 entries (port-04)
   * - Cells
     - 34,102
     - 29,851
   * - Flops
     - 8,682
     - 7,628
   * - Clock gates
     - 30
     - 22
   * - Cell area (um2)
     - 4,877
     - 4,235

2. Outline
==========

The scan swap adds 7,628 x 0.0729 = 556 um2, so 4,791 um2 enter placement
and need 8,872 um2 of core at 54%. Twice as wide as deep, with the same
core margins (0.864 um at the sides, 1.08 um at top and bottom), the
outline is 136.08 x 68.04 um (2,520 sites by 252 rows) and the core
134.35 x 65.88 um, which starts at 54.1%.

3. Figures
==========

The placed figures are compared below (slow corner, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - port-03
     - port-04
   * - core_clk WNS (ps)
     - +0.2
     - +29.5
   * - TNS (ps)
     - 0
     - 0
   * - Worst hold, ideal clocks (ps)
     - +7.2
     - +9.8
   * - Dequeue bus, pin to capture (ps)
     - +14.6
     - +29.5
   * - Enqueue bus, launch to pin (ps)
     - +75.5
     - +92.3
   * - Schedule inputs (ps)
     - +133.4
     - +162.4
   * - Cells after placement
     - 33,721
     - 29,490
   * - Standard-cell area (um2)
     - 5,518
     - 4,758
   * - Placed utilization
     - 54.1%
     - 53.8%

The worst core_clk path is now the dequeue bus: ``deq_valid`` through
five levels of ``port_tx_cells`` into ``slot_bin[7]``, 29.5 ps. The reset
path of port-03 improved with the smaller transmit FIFO decode.

The four chains hold 6,701 (core_clk), 675 (rx_clk), 108 (tx_clk) and 142
(ring_clk) flops, and none ends on a synchronizer's first stage. The M6
bands keep 32.8% of the core height free for the top.

Not checked here: hold with a clock tree, the fast corner, congestion.
