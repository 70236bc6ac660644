=================================================================
top-22 to top-26: link RAMs west and routability-driven placement
=================================================================

1. Cause
========

On run top-20's placement the listed overflow by tile, in bins of 40 um,
peaks in the spine at x = 280 to 320 um, y = 200 to 240 um (5,106 of the
listed 28,966). The nets there are the bank read data on its way to the
8:1 mux at the centre (``u_buffer/bank_data``, 5,939 net crossings), the
east write data (``write_east``, 2,232) and the link RAMs' own logic
(4,637). The spine band between the free-list rows is 39.5 um high, and
the upright link RAMs, 33.6 um high and packed into 125 um at the centre,
take M2 and M4 over most of it, so every east-west data wire crossing the
centre has M6 and two 3 um strips left. About 1,500 such wires cross the
centre line on each side.

Run top-19 had moved the link RAMs to the spine's west end (x = 47 to
172 um) with routability-driven placement off, and the overflow rose to
56,735, with the control logic packed west of the bank field. These runs
keep the link RAMs west and turn routability-driven placement on, which
the settings left off since run top-14 because, with the link RAMs at
the centre, it inflated the cells and pulled the buffer manager's loop
apart.

All three runs take run top-20's synthesis (branch ``bufmgr-pair``) and
the views of run port-10 after its tree, on 5 threads, with the link RAMs
placed from x = 47.16 um by a copy of the floorplan script.

2. Runs
=======

* top-22: link RAMs west, routability-driven placement.
* top-23: link RAMs at the centre, routability-driven placement, as a
  control. It was stopped in global placement after about 5,000
  iterations: its routability loop reverted five times, with 19.6% of
  the tiles over capacity and the half-perimeter wire length grown
  elevenfold (3.0e6 to 3.4e7 in the placer's report), as in run top-14.
* top-24: as top-22, with timing-driven global placement on, so that the
  placer weighs the critical nets while the routability loop inflates the
  cells.

The table gives the placed figures at SS with ideal clocks (``make
top-report``) and the overflow of ``make top-congestion``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-20
     - top-22
     - top-24
   * - Worst setup, TNS
     - -78.8 ps, -2.7 ns
     - -431.7 ps, -13.6 ns
     - -308.0 ps, -5.1 ns
   * - Bank read, macro to the read register
     - +209.4 ps
     - -431.7 ps
     - -308.0 ps
   * - Chain walk loop, rotation, grant
     - +133.7, +64.7, +21.0 ps
     - +210.8, -3.1, -36.0 ps
     - +226.1, +117.1, +44.2 ps
   * - Cells, standard-cell area
     - 99,617, 16,484 um2
     - 101,390, 17,042 um2
     - 102,067, 14,514 um2
   * - Overflow before extra iterations
     - 44,860
     - 17,599
     - 27,851
   * - Overflow on M2, M4, M6
     - 7,013, 20,265, 8,033
     - 5,061, 6,630, 3,594
     - 12,828, 10,163, 3,042

With the link RAMs west and the routability loop on, the spine's centre
is clear: the bins at y = 200 to 240 um between x = 200 and 440 um list
0 to 136 tracks in run top-22 and 0 to 4 in run top-24. The overflow
left lies in the row channels and between the bank rows (y = 120 to 160
and 280 um), on ``u_buffer`` nets.

The cost is the bank read path. The routability loop scattered the read
mux over the die: the column selects of run top-24 lie between x = 4 and
608 um, against 164 to 479 um in run top-20, and the path from bank 7
to ``read_data[1952]`` runs through six long-wire buffers of 65 to 169 ps
each. The control loops gained from the room west of the bank field.

.. image:: pictures/top-24-place.png

3. Guides for the read path
===========================

Placement guides that hold the read mux near its banks were tried next.
Five small regions (each column's select in 48 um around its bank
channel, and the centre mux with the read registers in 40 um around the
centre line, all over the bank field's height) stopped global placement
at once: it counted 16,194 um2 of fixed cells into each region, set the
target density below zero (GPL-0302) and diverged (GPL-0304). The same
five regions cut down to the spine band diverged in the same way. One
region over the spine band of the bank field (368.0 x 56.2 um, 6,080
cells of the read mux and read registers), removed after global
placement, places. Run top-25 adds it to run top-24, and run top-26 to
run top-22.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-25
     - top-26
   * - Worst setup, TNS
     - -567.5 ps, -47.5 ns
     - -723.2 ps, -48.6 ns
   * - Bank read, bank address
     - +203.4, -196.3 ps
     - +221.0, +18.6 ps
   * - Worst path
     - ``u_dequeue/free_valid`` to ``u_bufmgr/pair_second_q[3]``
     - ``u_dequeue/free_valid`` to ``u_bufmgr/pair_second_q[11]``
   * - Overflow before extra iterations
     - 56,194 (M4 29,126)
     - 34,940

The guide brings the read path back (+203.4 and +221.0 ps), but the read
mux then fills the spine band, and the buffer manager, whose free lists
stand in the rows at the band's edges, is pushed out of it: its pair
choice misses by 567.5 and 723.2 ps, and the band's overflow returns.
The spine band cannot hold the read mux, the write merges and the buffer
manager's pair logic together.

4. Outcome
==========

None of these placements is adopted. Moving the link RAMs out of the
spine's centre and letting the routability loop spread the cells lowers
the overflow by 38 to 61%, but the bank read path and the buffer
manager's pair choice then compete for the spine band. The floorplan
script and the settings on main are unchanged. The next step is a spine
that gives the read mux and the pair logic each a place of its own, for
example the read mux's centre stage in the row channels beside the
centre line, with the pair logic between the free lists.
