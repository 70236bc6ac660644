=====================================================
top-19: stacked bus buffers set out over the channels
=====================================================

1. Cause and fix
================

Run top-17's vertical overflow sat on the bank macros' pin edges. The
write data reaches every bank from one merge, so the long-wire repair
after the resize step put the buffers of all its bits on the same Steiner
trunk, the x of the macros' pin edge, and legalization then stacked them
one per row in a single column of sites. In run top-17's resized
database 716 repair buffers stood on x = 268.0 um and 714 on x = 292.0 um,
and four more lines held about 515 each. Every bit then dropped to its
bank within the same 2 um (``u_buffer/wire6178`` to ``wire6183``, from
``u_buffer/u_write_centre`` to the four south banks' ``half[1]`` macros,
traced on a placement identical to run top-17's).

wire_repair.tcl now sets out every line of at least 64 repair buffers on
one x over 24 um, the width of a bank channel, in 16 lanes, before
legalization (commit ``31f7f32``). Run top-19 is ``make top-place`` of
that commit in ``build/``, on 6 threads, from run top-17's floorplan.

A trial on run top-17's resized database, legalized without the setup
repair that follows, decided the change: 51,911 tracks of overflow
without it and 43,790 with it, with the worst vertical tile from 47 to 24
over capacity and the same worst setup (-576.4 ps before repair). An
earlier trial that unplaced all 24,358 repair buffers and placed them
again by incremental global placement raised the overflow to 400,154 and
the worst setup to -4,387 ps, and was dropped.

2. Figures
==========

The table compares run top-19 with run top-17, placed, at SS with ideal
clocks (``make top-report``), and the overflow of ``make
top-congestion``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-17
     - top-19
   * - Worst setup, TNS
     - -168.4 ps, -7.6 ns
     - -165.9 ps, -8.0 ns
   * - Cells, standard-cell area
     - 101,108, 16,722.7 um2
     - 101,077, 16,717.4 um2
   * - Global-route overflow before extra iterations
     - 52,070
     - 44,790
   * - Overflow on M2, M3, M4, M5
     - 10,941, 4,728, 22,540, 5,189
     - 8,230, 3,548, 20,768, 3,936
   * - Worst tile over capacity, horizontal and vertical
     - 27, 46
     - 22, 25

The listed overflow by tile in bins of 40 um is below. The bins on the
pin edges fell (x = 280, y = 160 from 1,954 to 794). The spine between
x = 240 and 400 um, where the link RAMs stand, is unchanged, and it now
holds the worst bins.

.. code-block:: text

          x:   160   200   240   280   320   360   400   440
   y 240      1712   694    61   131    95    10   149   671
   y 200       284   163  1436  4036  1832  2582    56   124
   y 160      1252   875   977   794   725   502    94   681
   y 120        41   959  1452  1176   815   707   370   331

.. image:: pictures/top-19-place.png

3. Link RAMs at the west end
============================

A second trial moved the link RAMs from the middle of the spine to its
west end (x = 47 to 172 um), on a copy of the floorplan script, with the
spreading above. Its placement met the control loops with more room
(chain walk loop +211.2 ps against +82.3 ps, grant +57.4 ps, rotation
+121.7 ps, worst setup -175.1 ps, TNS -4.7 ns), but the control logic
then spread north into the bank row's channels and the overflow rose to
56,735, with 4,301 in one bin west of the bank field. It was not adopted,
and the floorplan script is unchanged.

A third trial placed run top-19's settings at a density of 0.40 in place
of 0.55. It lowered the overflow only to 42,040 and cost setup (-277.8 ps, TNS
-29.9 ns, with ``make top-report`` against -165.9 ps and -8.0 ns), so the
density stays at 0.55.

4. Not run
==========

The tree and routing were not run on this placement. ``build/`` holds
its placed database, and the tree of run top-17 there is stale.
