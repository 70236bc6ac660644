==================================================
top-07: cell buses in column trees, top routed
==================================================

1. Cause and fix
================

Run top-06 left 1.18 million tracks of global-route overflow, and its
trial showed that the cell buses, not the place of the top's logic, were
the cause. Counting the nets that span a vertical line through the die's
center on the placed top of run top-06 (a session on
``3_3_place_gp.odb``) gave 5,163 nets, of which 1,858 were bits of the
enqueue buses, 1,058 bank outputs, 512 the dequeue bus and 512 the write
data register. The horizontal tracks across that line, on M2, M4 and M6
over the whole die height after the router's derating, are about 5,400.

Run top-07 takes the RTL of commit ``07f586e`` and the flow of commit
``2b5974e``. Three changes follow from the count:

* Both 8:1 muxes of the buffer are AND-OR trees of kept modules that follow
  the floorplan's columns (``top_cell_mux``), so no partial bus crosses the
  center line more than once.
* The write and read data registers have one copy for each column. The
  dequeue bus then drops from the spine to the two partitions of each
  column, over the bank rows on M5 and M7, instead of running along both
  partition rows at the pins' height.
* The channels inside the banks widen from 16 to 24 um, since a bank's
  1,024 data wires enter them from the spine, and the channels between
  the partition and bank rows from 12 to 33.6 um (two pitches of the M6
  supply straps, so that the turned free lists stay on them). The die is
  612.72 x 439.83 um.

The same RTL carries the gate-level fixes of the partition's sign-off: the
top's assertions wait for the first reset, inside ``ifndef SYNTHESIS``,
and ``ring_rst_q`` is cleared with the ring reset synchronizer.

2. Trials
=========

Each design was taken through global placement in a scratch build and
globally routed without extra iterations. The table gives the overflow.

========================================================  ===========  ==================
Design                                                    Die height   Overflow (tracks)
========================================================  ===========  ==================
RTL and floorplan of run top-06                           396.63 um    1,081,970
Channels between rows of 60 um                            492.75 um    988,279
Channels between rows of 33.6 um                          439.83 um    942,504
Column trees                                              396.63 um    944,533
Column trees, channels of 33.6 um                         439.83 um    927,160
Column trees and register copies                          396.63 um    282,908
Same, spine 43.2 um higher                                439.83 um    191,189
Same, channels of 33.6 um                                 439.83 um    219,923
Same, channels of 33.6 um and bank channels of 24 um      439.83 um    153,512
========================================================  ===========  ==================

Wider channels alone barely helped: the pattern routes of all 512
dequeue bits lay in the row of global-routing cells at the partitions'
pins, whatever the channel's width. The column copies removed that. What
is left lies in the bank channels (write data copies and bank outputs)
and along the read mux between the south channel and the south banks.

3. Figures
==========

The table gives the figures after each stage. Timing is at SS, with
estimated wires after placement and the tree and global-route parasitics
after global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - After the tree and hold repair
     - Global routing
   * - Standard cells
     - 90,239
     - 98,594 (6,934 hold buffers)
     - \-
   * - Standard-cell area
     - 13,910 um2
     - 15,061 um2
     - \-
   * - SLVT share of cells
     - 19.8%
     - 18.5%
     - \-
   * - core_clk setup WNS
     - \-
     - -1,065.7 ps
     - -1,196.2 ps
   * - Hold WNS
     - \-
     - -45.7 ps
     - -153.9 ps
   * - Overflow (tracks)
     - 132,487 without extra iterations
     - \-
     - 40,405 after eight
   * - Stage time
     - 14 min
     - 19.3 min
     - 56 min (pin access and eight extra iterations)

Synthesis gives 79,132 cells, 10,089 more than run top-06. The register
copies account for 3,072 of them, and the column trees, kept as modules
(eight two-way selects and six merges of 512 bits), for most of the rest. Hold buffers are 4.69% of the top's
standard-cell area (``make hold-buffers``).

Global routing with eight extra iterations reported::

    M2             3991278        938357           23.51%             7 /  0 / 8257
    M4             3926186        928573           23.65%             8 /  1 / 4680
    M6             3542389        896202           25.30%             5 /  1 / 4302
    M7             3776744        721016           19.09%             1 /  4 / 20867
    Total         24817049       7012770           28.26%            22 / 17 / 40405

The tree's balance step measured::

    clock_balance: partition pins at 483.1 ps, later than their window at 300 ps
    clock_balance: partitions arrival  482.0 ps, target  483.1 ps
    clock_balance: registers  arrival  698.4 ps, target  698.5 ps
    clock_balance: macros     arrival  617.4 ps, target  618.5 ps

``make clock-tree``, ``skew-schedule`` and ``flat-timing`` on the top after
its tree (estimated wires, views of ``4_cts.odb``) and the routed partition
give partition pins at 380 to 487 ps, insertion up to 866.7 ps and 285.6 ps
of unscheduled skew, 15 of 48 macro clock pins within 20 ps of plan, and
flat setup of -1,220.4 ps and hold of -661.3 ps at SS. These stand in
``signoff/pending``.

4. Detailed routing
===================

The detailed router stopped at 10% of its first iteration, after 5
minutes, with 3,114 violations and seven errors of one kind::

    [ERROR DRT-0255] Maze Route cannot find path of net u_bufmgr/g_bank\[4\].read_data\[43\] in worker of routeBox ( 191520 199500 ) ( 195510 203490 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_bufmgr/g_bank\[5\].read_data\[23\] in worker of routeBox ( 223440 199500 ) ( 227430 203490 ).

Every failing net has a pin on the north edge of the turned free lists of
banks 4 and 5 (y = 200.06 um). Another router seed failed on the same seven
nets, so the failure does not depend on the order of rip-up. With vias
allowed inside pins on M4 and M5, pin access lost the free lists' corner
pins instead (DRT-0073). No supply shape lies in the failing windows
besides the rails of the rows. The 4 um strip above the two free lists
holds 888 cells, 138.6 of its 244 um2 (57%), starting 1 um from about 150
pins.

Three trials followed, each a global route without extra iterations and
a detailed pass on a placed database, stopped at 10% of the first
iteration:

* Rows 4 um off every macro's north and south edges (commit ``f7d9163``,
  placed and through the tree as run top-08, setup -1,118.6 ps and hold
  -108.7 ps after the tree). The strip above the two free lists then held
  58 cells (4.8 um2), and the same DRT-0255 errors came back in the same
  windows, with 5,558 violations.
* The two free lists turned MXR90 on the same placement, so that their
  pins face south. The errors moved with the pins, to the windows at
  y = 191.5 to 195.5 um on the south edge, with 5,626 violations.
* The two free lists moved 0.03 um west on the same placement, so that an
  M5 track crosses every pin of the free list of bank 4 inside its
  0.024 um square, 6 nm from its centre, as at bank 6. The errors stayed
  (5,584 violations).

The pins of a free list are 0.024 um squares on M4, 0.096 um apart along
the edge, with the macro's M4 blockage 0.1 um inside it. The router's
maze log of one failing window (the seed trial, ``wmask_in[2]`` of the
free list of bank 5) shows the pin's access point at x = 239.400 um, a
via from M4 up to M5 between two M5 tracks (239.388 and 239.436 um). The
maze grid has no M5 edge through that point, so the via is a dead end,
and M4 along the edge is taken by the neighbouring pins.

A fourth trial moved the free lists of banks 4 and 5 0.036 and 0.042 um
west, so that their pins' centres lie exactly on M5 tracks. The first 10%
of the iteration then passed without DRT-0255 (5,480 violations), and the
same error came next at the free list of bank 6, whose pins' centres lie
6 nm off the tracks. The pins must therefore be centred on the M5 tracks
exactly. Run top-06's detailed pass, with the free lists at the same x
positions, had reached 40% of its first iteration without the error; why
it did was not found. The floorplan now
moves every free list, by less than half a track pitch, until its pins
are centred on M5 tracks. A fifth trial with all eight free lists moved
so (+0.020 to -0.006 um, as the floorplan script now moves them) reached
30% of the first iteration without DRT-0255 (62,079 violations on a
global route without extra iterations) and was then stopped. The top
has not been placed and routed again with the new floorplan.

5. Not checked
==============

The top's GDS, hand-off views, sign-off run and the own checks on a routed
top are not in this record, since detailed routing did not finish. The
early sign-off run was not repeated on this placement.
