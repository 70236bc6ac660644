==================================================
port-01: first synthesis and placement of cqf_port
==================================================

1. Result
=========

The partition was synthesized at full size (16 stream-table entries) and
placed at the slow corner with scan flops, clock gates, derates and the
specification's uncertainty. Setup closed at placement, but the pins were
not where the floorplan put them, so the run decided the outline and the
pin handling.

The synthesized netlist is summarized below (Yosys, slow-corner LVT and
SLVT libraries).

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Cells
     - 34,102
     - 4,877
   * - Flops (DFFHQNx1, later SDFHx1)
     - 8,682
     - 2,532
   * - Clock gates (ICGx2)
     - 30
     - 8
   * - Reset synchronizer flops (DFFASRHQNx1)
     - 4
     - 1.5

The largest units are ``port_classify`` (9,288 cells), ``port_tx_cells``
(6,722), the transmit FIFO (6,211), ``port_pack`` (3,853) and the receive
FIFO (3,404). The planned size was 22,000 cells with 7,400 flops.

2. Outline
==========

The scan swap replaces 8,682 DFFHQNx1 (0.2916 um2) by SDFHx1 (0.3645 um2),
which adds 633 um2, so 5,510 um2 of cells enter placement. At 54% this
needs 10,204 um2 of core. With the outline twice as wide as deep and a
core margin of 0.864 um at the sides and 1.08 um at top and bottom (room
for the pin escapes), the outline is 145.8 x 72.9 um: 2,700 sites by 270
rows, a core of 144.07 x 70.74 um and 54.0% start utilization.

3. Cause and fix
================

The pins were placed by ``flow/cqf_port/floorplan.tcl`` during the
floorplan, but ORFS clears ``FOOTPRINT_TCL`` before placement, so
``io_placement.tcl`` ran ``place_pins`` again and spread them by wire
length::

    place_pins -hor_layers M4 -ver_layers M5
    [INFO PPL-0002] Number of I/O             1255

``scripts/check_floorplan.py`` found it::

    FAIL  every pin on its edge (504 wrong: deq_data[265] on south, expected north)

The pins are now placed with the firm status, which ``place_pins`` leaves
alone (``PPL-0002 Number of I/O 0``), and the next run kept every pin on
its edge.

4. Figures
==========

The table gives the placed figures of this run and of port-02, which
followed with the pins held (slow corner, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - port-01
     - port-02
   * - core_clk WNS (ps)
     - +5.6
     - +11.6
   * - TNS (ps)
     - 0
     - 0
   * - Dequeue bus, pin to capture (ps)
     - +5.6
     - +18.5
   * - Enqueue bus, launch to pin (ps)
     - +31.5
     - +76.0
   * - Pins off their edge
     - 504
     - 0
   * - Cells after placement
     - 33,676
     - 33,578
   * - Standard-cell area (um2)
     - 5,486
     - 5,475

Not checked here: hold (no clock tree yet), routing congestion and the
fast corner.
