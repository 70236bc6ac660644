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
