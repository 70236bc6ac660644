==========================================================
top-28 and top-31: link RAMs east, and a lower density
==========================================================

1. Cause and trial
==================

Runs top-22 to top-26 cleared the spine's centre by moving the link RAMs
to its west end, and the control logic then packed west of the bank
field. Run top-28 tries the other free end: the eight link RAMs stand
upright in four pairs, stacked on the spine's centre line 12 um east of
the bank field (x = 520.7 to 547.4 um), so that the spine between the
free lists keeps M2 and M4 over its whole length and no unit is pulled
into the west column by them. Everything else is main's floorplan and
settings (routability-driven placement off, density 0.55). The run takes
run top-20's synthesis (per-outcome pairs) and the views of run port-10,
on 5 threads, with the floorplan script's link RAM block replaced in a
copy.

Run top-29 added routability-driven placement to the same floorplan. Its
setup repair after placement stood at -661.2 ps (``u_qman/tail[197]``)
and it was stopped before the congestion report, to free the machine for
the trial route of run top-30.

2. Figures
==========

The table gives the placed figures at SS with ideal clocks (``make
top-report``) and the overflow of ``make top-congestion`` beside those of
run top-20, whose floorplan is main's.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-20
     - top-28
   * - Worst setup, TNS
     - -78.8 ps, -2.7 ns
     - -124.7 ps, -5.2 ns
   * - Bank read, macro to the read register
     - +209.4 ps
     - +277.0 ps
   * - Bank address, grant
     - \-
     - +68.1, +74.5 ps
   * - Cells, standard-cell area
     - 99,617, 16,484 um2
     - 99,013, 16,320 um2
   * - Overflow before extra iterations
     - 44,860
     - 123,394
   * - Overflow on M2, M4, M6
     - 7,013, 20,265, 8,033
     - 50,734, 39,145, 24,573

The worst path runs from bank 7's ``issue_push_index`` through ten
long-wire buffers (about 400 ps of wire) into the pair choice
(``u_bufmgr/pair_second_q[16]``).

3. Outcome
==========

With the link RAMs out of the spine, the placer packs the whole of the
top's logic into the spine band at its target density, timer and ring
included, and leaves the west column and the row channels almost empty
(``runs/pictures/top-28-place.png``). The overflow nearly triples, most
of it on M2 and M4 in the spine's west half, where the read mux's column
outputs, the write merges and the timer's nets now cross. The link RAMs
at the centre had held part of the logic out of the band, not caused the
whole of its congestion. The placement is not adopted. The density of
0.55, which leaves the cells at about 11% of the free area clustered, is
the next cause to test.

.. image:: pictures/top-28-place.png

4. Lower density (run top-31)
=============================

Run top-31 keeps main's floorplan, with the link RAMs at the centre, and
sets the placement density to 0.35 in place of 0.55, so that the placer
spreads the logic over more of the free area. The synthesis, views and
threads (3) are those of run top-28.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-20 (0.55)
     - top-31 (0.35)
   * - Worst setup, TNS
     - -78.8 ps, -2.7 ns
     - -242.3 ps, -33.1 ns
   * - Worst path group
     - buffer manager pair
     - grant, enqueue arbiter to the write select copies
   * - Bank read, bank address
     - +209.4 ps, \-
     - +215.0, +181.1 ps
   * - Cells, standard-cell area
     - 99,617, 16,484 um2
     - 100,695, 16,783 um2
   * - Overflow before extra iterations
     - 44,860
     - 40,250
   * - Overflow on M2, M4, M6
     - 7,013, 20,265, 8,033
     - 8,147, 16,851, 6,148

The lower density takes 10% off the overflow and costs 163 ps of setup,
because the grant's select copies and the pair logic spread with the
rest. Neither run is adopted, and the density stays at 0.55.
