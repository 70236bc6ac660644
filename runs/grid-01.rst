==================================================
grid-01: the top's power grid and its static drop
==================================================

1. Cause and fix
================

The top feeds VDD and VSS over 19 M9 straps each, which are its supply
pins, down through M8, M7, M6 and M5 straps to the M1 and M2 rails of
the cells and to the supply pins of the macros and partitions. On the
routed top of run top-10, sign-off's ir check read 2.53% (17.7 mV) on
VDD at ``clkbuf_leaf_470_core_clk_registers`` and 3.00% (21.0 mV) on
VSS at ``clkbuf_leaf_361_core_clk_registers``, against the locked limit
of 2.4% at the top. The two hot spots have different causes.

The VSS spot lies on the rail at y = 336.96 um, the lower rail of the
first row above the north banks. That rail lay exactly on the edge of
the SRAM grid's 1.0 um halo, so pdngen placed no via from it to M5 over
the whole width of banks 0 and 1. It was fed only in the bank channels,
at x = 196.8 and 272.4 um, and its middle lay 43.2 um from the nearest
via. The drop on it was 21.0 mV, against 4.8 mV on the next rail up.
With a halo of 0.9 um the rail gets its vias, and a trial with only that
change took VSS to 2.50%.

The VDD spot lies in the spine's band of link RAMs, in the 10 um gap
between link RAMs 2 and 6. Every row in the band stood 12 to 15 mV down,
against 6 to 8 mV just outside it. The band's cells are fed only by the
M5 straps in the gaps, from M6 straps at 10.8 um, M7 at 21.6 um and M8
at 32.4 um, and the spine's sixteen register files draw their 1.5 mW
budgets (2.4 mA each) through the same M6 straps. The trials of section 5 show
that the pitch of M8 set most of it: M8 at 16.2 um alone took VDD from
2.53% to 1.63%. The remaining spots were rail ends in the bank channels
and the link-RAM gaps, up to 9.7 um from a strap, and the lower free
lists, which were crossed by a single VDD strap.

The new grid (``flow/cqf_top/pdn.tcl``, commit ``eae25c6``) makes these
changes:

- SRAM grid halo of 0.9 um, and 0.3 um below the banks, so that the core
  M5 reaches the M6 pair at 251 um,
- core M5 at 5.4 um, while the SRAMs' own grid keeps 10.8 um over the
  banks, where the cell buses run,
- one M6 pair more 5.6 um above each core pair in the spine and the two
  channels between the bank and partition rows, 12 pairs in all,
- two M7 pairs over each link RAM, joined to M6 and M8,
- M8 at 16.2 um in place of 32.4 um. M9, the pins and the cut pitches
  are unchanged.

2. The two figures
==================

Sign-off's ir check and the flow's final report run the same solver
(``analyze_power_grid``) on the same sources: both feed each net over
its block pins, the 19 M9 straps that ``-pins {M9}`` makes pins. Their
resistances differ little. The flow's come from ``set_layer_rc``, which
equals the kit's values on M1 to M7 and the vias and gives 0.336 and
0.356 ohm a square on M8 and M9 against 0.401. The difference lies in
the supply and the currents, which the table compares.

.. list-table::
   :header-rows: 1

   * - Item
     - Flow's final report
     - Sign-off's ir check
   * - Corner and supply
     - SS Liberty, 0.63 V
     - TT, 0.7 V
   * - Activity
     - OpenSTA's default, no workload
     - the workload's activity on the final netlist
   * - Top's own cells
     - 123.3 mW
     - 38.9 mW
   * - Link RAMs, free lists
     - about 40.6 and 24.4 mW from their Liberty views
     - 13.5 and 13.3 mW (workload and 1.5 mW budget each)
   * - SRAMs
     - about 26.7 mW from their Liberty views
     - 83.0 mW (workload and 5 mW budget each)
   * - Partitions
     - 0 (their abstract has no power)
     - 58.9 mW (7.36 mW each, from the partition's own run)
   * - Total
     - 215 mW
     - 207.6 mW
   * - Worst drop
     - 73.4 mV, 11.65% of 0.63 V
     - 17.7 mV, 2.53% of 0.7 V

The flow's final report of run top-10 read::

    Net              : VDD
    Corner           : slow
    Total power      : 2.15e-01 W
    Supply voltage   : 6.30e-01 V
    Worstcase IR drop: 7.34e-02 V
    Percentage drop  : 11.65 %

and sign-off's check read::

    fail drop/VDD: 2.5331 % (at most 2), 17.7 mV at clkbuf_leaf_470_core_clk_registers (339.66, 223.83)

The flow's analysis thus loads the spine with three times the cells'
power and 5 mW a link RAM, and divides by the lower supply. An
OpenROAD session that repeats the final report's steps on a copy of
``6_final.odb`` (the slow views, the SDC and SPEF, the platform's
``setRC.tcl`` and ``top_layer_rc.tcl``, 0.63 V) read 11.65% again, at
``FILLER_817_5769`` (313.74, 222.75) beside link RAM 5, in the same band
as sign-off's VDD spot. That session was a one-off and is not kept.

``make grid-drop`` (``mk/grid.mk``, ``scripts/grid_drop.tcl``) sets up
the analysis as sign-off's check does: the kit's sheet and cut
resistances, 0.7 V on every supply net, the workload power of
``instances.tsv`` from the top's sign-off run with each macro's budget
from ``[power] macro_mw`` added, and each partition's power from its own
sign-off run. It was run on copies of run top-10's routed database and of
its sign-off run's ``instances.tsv`` in ``build/grid/top-10``, with
``GRID_PORT_RUN`` set to the ``report.json`` of run port-08's sign-off
run, and read sign-off's figures exactly::

    make grid-drop GRID_DB=build/grid/top-10/6_final.odb \
      GRID_INSTANCES=build/grid/top-10/instances.tsv GRID_OUT=build/grid/before
    drop VDD            2.53 %   17.73 mV  (solver 2.53 %)
       17.73 mV  clkbuf_leaf_470_core_clk_registers (339.66, 223.83)
    drop VSS            3.00 %   20.99 mV  (solver 3.00 %)
       20.99 mV  clkbuf_leaf_361_core_clk_registers (233.66, 336.96)

With ``GRID_PDN=flow/cqf_top/pdn.tcl`` it first removes the database's
grid and builds it again. ``make grid-drop-bad`` passes its report on a
short excerpt of a session and must see it fail once the VSS percentage
cannot be read, and the target fail without a database. Both failed as
they should.

3. Drop around the hot spots
============================

The maps give the worst drop in mV in 4 um bins, by the lower left corner
of each bin, from ``make grid-drop``. Around the VSS spot before the
change, only the bin holding the rail at 336.96 um is high, and the SRAMs
lie below it::

                 219.7  223.7  227.7  231.7  235.7  239.7  243.7
      y   343.0   3.15   3.20   3.22   3.20   3.17   3.13   3.12
      y   339.0   4.10   4.11   4.12   4.06   3.97   4.09   4.25
      y   335.0  16.26  18.19  20.06  20.99  20.28  18.59  17.36

Around the VDD spot before the change, the link RAMs stand in the empty
bins at x = 329.7 and 333.7 um, and the gap's rows east of them are all
13 to 18 mV down::

                 325.7  329.7  333.7  337.7  341.7  345.7  349.7
      y   225.8  12.01      -      -  14.11  14.08  14.09      -
      y   221.8  12.57      -      -  17.73  17.20  17.20      -
      y   217.8  13.06  14.38      -  14.99  15.90  15.89  14.06
      y   213.8  13.56      -      -  17.19  15.75  15.35      -

The leaf buffers are among the largest single loads of the top's logic. The
651 register leaf buffers (``BUFx24``) draw 12.2 mW, 18.7 uW (27 uA) on
average. The two at the hot spots draw 20.5 and 26.7 uW, 37% and 66% of
the power of the 10 x 10 um square around each. They are not clustered:
the nearest other leaf buffer stands 6.1 and 31.7 um away, and the
median distance between neighbours is 4.9 um. They mark the hot spots
because they sit on the weakest rails.

4. Before and after
===================

The table compares the grid of run top-10 with the new one, both
measured by ``make grid-drop`` on the same routed database and power, the
new one with ``GRID_PDN=flow/cqf_top/pdn.tcl GRID_OUT=build/grid/after``. A
track is counted as taken where a supply strap, widened by the layer's
spacing and half its wire width, covers it. The spine is the band
between the two bank rows across the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-10 grid
     - New grid
   * - Drop on VDD
     - 2.53% (17.73 mV)
     - 1.18% (8.29 mV)
   * - VDD hot spot
     - ``clkbuf_leaf_470_core_clk_registers`` (339.66, 223.83)
     - ``clkbuf_4_3_0_core_clk_registers`` (271.30, 251.91)
   * - Drop on VSS
     - 3.00% (20.99 mV)
     - 1.10% (7.73 mV)
   * - VSS hot spot
     - ``clkbuf_leaf_361_core_clk_registers`` (233.66, 336.96)
     - ``u_port1`` supply pins (254.38, 403.69)
   * - Mean drop over all instances, VDD and VSS
     - 3.55 and 3.26 mV
     - 1.16 and 1.15 mV
   * - Worst register leaf buffer, VDD and VSS
     - 17.73 and 20.99 mV
     - 7.18 and 7.49 mV
   * - Farthest rail point from a via to M5
     - 43.2 um (VSS), 9.7 um (VDD)
     - 4.8 um (VSS), 5.0 um (VDD)
   * - Via stacks from M2 to M5
     - 48,095
     - 92,826
   * - M5 tracks taken: die, SRAMs, spine
     - 3.2%, 4.7%, 4.6%
     - 4.7%, 3.4%, 7.4%
   * - M6 tracks taken: die, SRAMs, spine
     - 4.8%, 6.9%, 7.2%
     - 7.0%, 6.9%, 14.6%
   * - M7 tracks taken: die, SRAMs, spine
     - 6.1%, 5.8%, 6.1%
     - 6.3%, 5.8%, 7.1%

Over the SRAMs, where the cell buses cross on M5 to M7, the grid takes
no more than before. The new VDD spot is a pair of level-4 clock
buffers (72 uW together) at the west end of the rows at the foot of bank
1's channel, beside its SRAM, at about twice the drop of the bins around
it::

                 257.3  261.3  265.3  269.3  273.3  277.3  281.3
      y   253.9      -      -   4.52   4.52   4.15   3.58   4.25
      y   249.9   2.94   2.90   8.20   8.29   4.95   3.42   3.30
      y   245.9   4.43   3.52   3.97   4.27   4.16   3.41   3.13

The VSS figure is the top's drop at the partitions' supply pins, on top
of which comes the partition's own 0.21%.

5. Trials
=========

Each trial rebuilt the grid of run top-10's routed database from a
variant of ``pdn.tcl`` with ``scripts/grid_drop.tcl``, on VDD
alone where VSS is not given. The variants were not kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD
     - VSS
   * - 1
     - SRAM halo 0.9 um
     - 2.53%
     - 2.50%
   * - 2
     - 1, and M6 at 5.4 um
     - 2.01%
     - \-
   * - 3
     - 1, and M7 at 10.8 um
     - 1.79%
     - \-
   * - 4
     - 1, and M5 at 5.4 um
     - 2.47%
     - \-
   * - 5
     - 1, and M8 at 16.2 um
     - 1.63%
     - \-
   * - 6
     - 5, and M9 at 16.2 um
     - 1.57%
     - \-
   * - 7
     - 1, M6 at 5.4 and M7 at 10.8 um
     - 1.65%
     - \-
   * - 8
     - 5, and M6 at 5.4 um
     - 1.57%
     - \-
   * - 9
     - 5, and M7 at 10.8 um
     - 1.54%
     - \-
   * - 10
     - 5, and M5 at 5.4 um outside the banks
     - 1.63%
     - \-
   * - 11
     - 10 with M8 at 10.8 um
     - 1.58%
     - \-
   * - 12
     - 10, and M6 band pairs 5.4 um above the core pairs
     - 1.24%
     - \-
   * - 13
     - 12 without the lowest spine pair, SRAM halo 0.3 um below
     - 1.36%
     - 1.36%
   * - 14
     - 13 with the band pairs 5.6 um above, all six in the spine
     - 1.21%
     - 1.36%
   * - 15
     - 14, and M7 over the link RAMs (the new grid)
     - 1.18%
     - 1.10%

Trials 10 to 12 left crossings without a via (PDN-0110, 129 in trial
12): the SRAM halo's lower edge fell inside the M6 pair at 251 um, and
trial 12's lowest spine pair lay on the lower free lists' edge. Trial 13
removed both and lost the free lists' second VDD strap, which trial 14
gave back. The denser M9 of trial 6 gained little, so the result does
not rest on more source straps.

6. Leaf buffers
===============

Spreading the leaf buffers is not needed. On the new grid the worst leaf
buffer is at 7.5 mV (1.07%), and the worst spot of either rail is 1.18%,
half the limit, so the drop can about double before it reaches 2.4%. A
padding on leaf buffers would not move the new spot either, which is a
pair of level-4 buffers at a channel row's end. If a denser
placement needs more margin, a short placement blockage at the ends of
the bank channels' rows beside the SRAMs would keep the large clock
buffers off the rail ends, without a change to the clock tree scripts.

7. Not checked
==============

The new grid was built on a copy of the routed database of run top-10,
whose signal wires stay as they were routed around the old grid, so the
layout is not valid and sign-off's ir check was not run on it. The
figures come from ``make grid-drop``, which matches that check on run
top-10 but is not sign-off. The flow has not been run with the new
``pdn.tcl``. pdngen builds it on the floorplan of run top-10 in 17 s,
with both nets connected (``check_power_grid -floorplanning``) and no
crossing left without a via.

DRC was not run on the new grid. It uses the cut pitches of the old grid
(0.078 um between M6 and M7, also in the link RAMs' grid, and 0.114 um
between M8 and M9), and of the 295 V6 spacing markers in run top-10's
DRC, 3 lie within 50 nm of a grid via. The effect on routing was not
measured: the via stacks from M2 to M5 nearly double in the logic areas
and take M3 and M4 room there, and the spine, where most of run top-10's
router violations lie, loses another 7.4% of its M6 tracks.

The analysis feeds every M9 strap along its whole length. The flow's own
final report keeps its supply model and will still read a higher figure
than sign-off.
