=====================================================
top-36: the free lists stand upright
=====================================================

1. Cause
========

Run top-35 left 18,053 violations after two detailed-route iterations,
as run top-34 did. Binned by the y of each marker in
``reports/5_route_drc.rpt``, 4,524 lay between y = 200 and 205 um and
5,495 between 235 and 240 um, about 12,000 within 5 um of two lines, and
their x ran from 180 to 260 um and from 400 to 460 um: the pin edges of
the two rows of free lists, which lay on their sides (R270 below the
link RAMs, pins north at y = 200.06 um; R90 above, pins south at
y = 239.76 um). Of the markers on those two lines, 4,914 were M4
end-of-line keep-out, 1,656 M4 spacing and 1,623 M4 end-of-line spacing.

A free list's 208 signal pins are M4 squares of 0.024 um, 0.096 um apart
on one edge. Upright, that edge is vertical and each pin leaves along
its own M4 track, as the link RAMs' pins do. Turned, the edge is
horizontal: M4 runs along it, so every pin can leave only by a via up to
M5 at the pin, and the M4 enclosures of neighbouring vias, 0.096 um
apart, break the end-of-line rules. The link RAMs had been stood upright
for the same kind of cause (no access point for their corner pin,
DRT-0073); the free lists had not.

2. Change
=========

``flow/cqf_top/floorplan.tcl`` stands the free lists upright in the band
between the bank rows, in pairs like the link RAMs' (banks b and b + 4,
left MY, right R0, pin edges facing a shared 10 um channel), two pairs
at each end of the link RAMs, 6 um apart. Their lower edge is 2.16 um
above the link RAMs', a multiple of both the row height and the M4
pitch, so that their pins fall on the same M4 tracks. The two rows
that held them are free for standard cells. ``flow/cqf_top/pdn.tcl``
gives them the link RAMs' grid (M5 straps of their own, two M7 pairs)
in place of the turned grid, and ``scripts/check_floorplan.py`` checks
them as upright pairs. Nothing else changed: RTL, synthesis, partition
(run top-35's views) and every other setting are those of run top-35.

The run is main with that change, from the floorplan on (``make
top-cts``, then ``make top-final TOP_ROUTE=staged``), at 8 threads,
detailed routing alone on the machine.

3. Figures
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-35
     - Run top-36
   * - Placed setup at SS, ideal clocks (``make top-report``)
     - -79.3 ps (``u_buffer/read_here[1]``)
     - -131.3 ps (``u_bufmgr/pair_second_q[6]``)
   * - Placed standard-cell area
     - 16,529 um2
     - 16,528 um2
   * - After the tree and its repair: setup at SS, hold
     - -141.5 ps, +9.4 ps
     - -195.1 ps, +10.0 ps
   * - Signal nets' global-route overflow, three extra iterations
     - 4,877 (M6 2,020, M4 1,974, M2 310)
     - 3,155 (M6 1,664, M4 1,128, M2 122)
   * - Timing at global route, no repair: setup at SS, hold
     - -257.6 ps, -2.8 ps
     - -352.1 ps, +1.3 ps
   * - Detailed-route violations after the first iteration
     - 61,055
     - 49,433
   * - Detailed-route violations after the second iteration
     - 18,053
     - 9,343
   * - Extracted after routing (ECO stage's report): setup at SS, hold at FF
     - -459.8 ps (TNS -148.1 ns), -27.3 ps
     - -367.0 ps (TNS -138.6 ns), -84.6 ps
   * - Extracted: setup at FF, hold at SS
     - -82.4 ps, -9.1 ps
     - +29.8 ps, -58.1 ps
   * - Slew, capacitance violations
     - 1,329, 2
     - 1,224, 0
   * - Detailed routing: time, peak memory
     - 82 minutes, 33.8 GB
     - 92 minutes, 33.6 GB

The ECO stage's lines of run top-36::

    eco: before  slow  setup -367.0 ps, 1994 under 0 ps (138618.9 ps short)   hold  -58.1 ps,  49 under 0 ps (1372.3 ps short)
    eco: before  fast  setup   29.8 ps,   0 under 0 ps (0.0 ps short)   hold  -84.6 ps, 342 under 0 ps (7288.4 ps short)
    eco: before  slew 1224, capacitance 0, fanout 0 violations
    eco: before detailed-route violations 9343

The free lists' pins no longer hold violations: 13 of the 9,343 markers
lie within 1 um of their pin edges, against about 12,000 at the turned
pin edges in run top-35. M4 holds 1,375 markers in all, against about
9,000 on the two lines alone in run top-35.

4. Where the rest lies
======================

Of the 9,343 markers, 4,524 are on M2 and 2,667 on M3, most of them
end-of-line keep-out (4,211), spacing (1,792) and shorts (1,309). 5,055
lie in the two strips of standard-cell rows between the link RAMs and
the bank rows (y = 188 to 203 um and 236.6 to 252 um), the rows that the
free lists left, and 1,740 in the link RAMs' band. The global route's
3,155 tracks of overflow lie as before in the link RAMs' band (610 in the
bin x = 280 to 320, y = 200 to 240 um) and over the south bank row's
bank 5 (about 1,450 between x = 240 and 320, y = 120 and 200 um).

Over the south bank row, M6 is the only horizontal layer. The guides of
the signal nets hold 132,979 um of horizontal M6 over that row, against
98,260 um over the north bank row; 66,873 um of the south row's belong to
repair-buffer nets of ``u_buffer``, and the 400 longest of those,
35,621 um, are all buffered copies of ``u_buffer/write_data``, the merged
write bus that runs from the centre merge to the write-data pins of all
sixteen bank macros (each bit to one half of every bank). That bus's
buffer trees cross the bank row on M6; the read mux's column copies add
8,427 um there against 1,737 um over the north row.

5. Setup
========

Placement moved with the macros. The worst placed path is now the buffer
manager's candidate pair: from ``u_bufmgr/taken_choice`` at (293, 202)
um, four long-wire buffers carry it west to a cluster of buffer-manager
logic at x = 104 to 124 um, beside the ring node, and two more bring it
back to ``u_bufmgr/pair_second_q`` at about x = 330 um, some 400 um of
wire in one cycle. The cluster is the free-cell count, whose twelve
status bits feed the ring's ``free_cells_q`` register in the west column
and whose base register feeds the pair logic; placement by wire length
alone (timing-driven global placement is off at the top, section 3 of the
top's flow settings) weighs the twelve status wires above the few to the
pair. After the tree the worst path is the read gate of bank 7's link
RAM (``u_linkram/g_bank[7].u_rf/u_read_gate.u_icg/ENA``), -194.7 ps
against bank 5's -140.6 ps in run top-35. No change was made for either
in this run.

6. Time
=======

``make top-floorplan`` took 1.4 minutes and ``make top-cts`` 35.0 minutes
from the floorplan. ``make top-final TOP_ROUTE=staged`` took 131.7 minutes from the tree to
the GDS, detailed routing 92 of them, alone on the machine, against 110.7
and 82 minutes in run top-35.

The flow's final picture is ``runs/pictures/top-36-route.png``, scaled
down and reduced to 64 colours: the white marks of the detailed router's
violations now lie along the spine's west end and around the link RAMs,
and no longer on the free lists' rows.

7. Sign-off and own checks
==========================

``make signoff-top TOP_ROUTE=staged`` ran the top's whole sign-off run on
the layout (signoff 1.6d, with run top-35's partition views). A first
start without ``TOP_ROUTE=staged`` found the route stage's key changed and
began the stock global route; it was stopped after 14 minutes, before
that step wrote a database, and the route stage's stamp was written again
for the staged route's outputs, unchanged (``make top-route
TOP_ROUTE=staged TOP_ROUTE_staged=true``). The run took 101 minutes
(routing alone 6,037 s) and ended::

    SIGNOFF FAIL cqf_top (not signed off): 21 passed; failed: levels, record; open: rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Run top-36
   * - slack
     - open, 34 of 42: setup -367.0 ps at SS on 1,994 of 36,963 endpoints
       (TNS -138.6 ns, the read gate of link RAM bank 7), -70.9 ps at TT
       on 59, met at FF; hold -2.1 ps at SS on 2, -16.7 ps at TT on 51,
       -35.3 ps at FF on 315; the same in shift
   * - electrical
     - open, 4 of 13: slew over 0.32 ns on 1,224 pins at SS, 67 at TT, 43
       at FF (worst ``clkbuf_0_ring_clk/A``); one capacitance miss at FF;
       1,170 ports meet logic with no buffer, as the flow leaves the
       top's ports unbuffered
   * - clocks
     - open, 13 of 16: clock slew 84.0 ps at TT on 3 pins against 60;
       port skew on core_clk 57.3 ps at FF against 55.55 ps on
       ``u_dequeue/deq_valid[4]``, within it at SS and TT
   * - drc (546 of 2,728 windows)
     - open, 3 of 20: M4 bends (230), M4 spacing (168 and 276), M5 and
       M6 spacing, M6.W.3 on 25 markers, among others, around the link
       RAMs and in the rows beside them
   * - lvs
     - open, 6 of 7: 668 shorts (660 in run top-34)
   * - routing
     - open, 4 of 38: 1,215 shorts, end-of-line keep-out (2,734 on M2),
       metal spacing (1,218 on M3) and the router's other leftovers;
       4 of 45 in run top-34, with 1,328 shorts
   * - rtl
     - open, 4 of 6, as in record rtl-01 (a ``tool:`` row)
   * - levels
     - failed: no sign-off run of the partition had judged its GDS, the
       one rebuilt in run top-35. ``make signoff-port`` then ran on it and
       ended ``SIGNOFF PASS cqf_port: 28 passed``; the top's levels check
       was not run again after it
   * - record
     - failed: power 145.08 mW against 204.01 mW recorded, setup -0.367 ns
       against -0.460 ns. ``signoff run --only power,slack --record``
       (25 minutes) then wrote four figures to ``runs/signoff.csv``: setup
       -0.366953 ns and hold -0.035253 ns, as in the whole run, but power
       203.899 mW, not the whole run's 145.08 mW, so the power figure
       still differs from the whole run's; the cause of the difference
       was not found, and a whole run with ``--record`` was not made
   * - ir, power, grid, macros, corners, parasitics, equiv, gatesim,
       bench, mutants, coverage, design, structure, crossings, placement,
       sdc, constrained, exceptions, size, lock
     - pass

The own checks (``make -k flat-timing cell-bus clock-tree skew-schedule
top-clocks hold-buffers`` on this build, 31 minutes, beside the sign-off
run) gave: flat setup -366.9 ps at SS and hold -63.9 ps at SS and
-90.8 ps at FF; 3 of 80 cell-bus sides over their budget (up to 829.1 ps
against 722.1 ps); the partitions' clock pins at 334.1 to 350.7 ps
against 290 to 310 ps, insertion 657.5 ps and unscheduled skew 133.3 ps;
32 of 48 macro clock pins within 20 ps of plan (29 in run top-34), every
link RAM pin among them, the buffer macros of banks 0 to 3 up to 53.0 ps
late and 8 free-list pins up to 25.8 ps early (the specification's table,
section 11.2, is regenerated from this run); hold buffers 1.27% of the
top's cell area. The other own checks (port clocks, port inputs, SLVT
share, geometry, the rtl stand-in) were not run on this build.
