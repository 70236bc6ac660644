==================================================
top-06: cqf_top routed with its congestion left in
==================================================

1. Cause and fix
================

Run top-06 takes the top from its floorplan through routing on the routed
partition's views (run port-06), with the RTL of commit ``a702ec3`` and
the flow of commit ``62cf403`` and later (``make top-final
NUM_CORES=14``, placement and the tree on 8 threads).

Run top-05 stopped in pin access: the turned link RAMs'
``rdata_out[0]``, 0.048 um from the macro's corner, had no access point.
A pin-access session on the floorplan without standard cells showed that
this holds for the first instance of each orientation at every position
tried, and the other instances share its access pattern, so the earlier
shifts could not help. The link RAMs now stand upright in the spine, in
pairs whose pins face a 10 um channel, with M5 straps of their own. Pin
access then passes on all 12,772 macro and partition pins.

Two legalization failures followed. With 4 um between banks, 2 um of row
was left inside the macros' halos, and three cells packed there could not
be legalized after the tree (DPL-0036). Blocking those gaps left their
edge cells off the rows (DPL-0033). The banks now stand 2 um apart, so no
row lies between them, and the legalizer may move a cell 60 um, since
repair buffers over a bank can lie 43 um from a row.

Global routing then met 1.18 million tracks of overflow, nearly all of it
horizontal (M2, M4, M6) in the two 12 um channels between the partition
rows and the bank rows, and in the bank rows' west half. The nets there
are the partitions' cell buses (``enq_data``, ``deq_data``) and the banks'
data (``u_buffer/bank_data``). The placer puts most of the top's logic in
the open area west of the banks; section 3 shows that this is not the
cause. The router's extra iterations had reached 4 of 30 after
25 minutes, and under congestion it drops the clock tree's non-default
rules one net a round, each round with its full set of iterations. The
stock step also routes again after power recovery without allowing
congestion, and stopped there (GRT-0116). The top is therefore routed by
``flow/scripts/top_global_route.tcl`` with the congestion allowed, two
extra iterations and the clock nets on the default rule
(``flow/scripts/clear_ndr.tcl``), then by a single detailed pass without
antenna repair, so that it can reach GDS and a sign-off run with its
misses measured.

2. Figures
==========

The table gives the figures after each stage. Timing is at SS with
estimated wires after placement and the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - After the tree and hold repair
   * - Standard cells
     - 81,186
     - 87,068 (4,280 hold buffers inserted)
   * - Standard-cell area
     - 12,833 um2
     - 13,642 um2
   * - SLVT share of cells
     - 12.0%
     - 11.5%
   * - core_clk setup WNS
     - \-
     - -1,127.5 ps
   * - Setup TNS
     - \-
     - -2,087,595 ps
   * - Hold WNS
     - \-
     - -0.35 ps
   * - Stage time
     - 14 min on 8 threads
     - 17.6 min on 8 threads (hold repair 6.3)

The tree's branches came out later than in run top-05, and the balance
step measured::

    clock_balance: partition pins at 591.1 ps, later than their window at 300 ps
    clock_balance: partitions arrival  590.5 ps, target  591.1 ps
    clock_balance: registers  arrival  805.4 ps, target  806.5 ps
    clock_balance: macros     arrival  727.3 ps, target  726.5 ps

Global routing reported, without extra iterations (a separate session on
the database after the tree) and in the run with two::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             3214008       1189593           37.01%            155 /  2 / 503723
    Total         20809858       5736015           27.56%            379 / 62 / 1178703

    M2             3278744        994776           30.34%            11 /  2 / 180180
    M4             3214008       1182194           36.78%            10 /  3 / 309163
    M6             3081950       1567873           50.87%             8 /  3 / 196615
    Total         20809858       6189846           29.74%            36 / 30 / 744072

The first 20,000 entries of the congestion report without extra
iterations, summed over 40 x 30 um tiles, put the overflow in the rows at y = 60 to 90 um and 300 to 330 um
(the channels) and at x = 200 to 360 um inside the bank rows. With global
routing parasitics, setup at SS is -1,516.8 ps and hold -34.8 ps. Global
routing took 10 minutes and pin access 5 on 14 threads. The detailed pass
reported 7,827 violations at 10% of its first iteration after 10
minutes, and 920,240 at 40% after 63 minutes.

The layout after the tree, drawn by ``flow/scripts/plot_layout.py``
(``runs/pictures/top-06-cts.png``), shows the top's logic in the open area
west of the banks and along the bank channels.

3. Trial: the logic held near the banks
========================================

To see whether the logic's place causes the overflow, the floorplan was
tried with no rows in the open area west of the banks (between the
partition rows, east of the 40 um west column), in a scratch build that
was not committed. Global placement then put the logic in the spine and
the bank channels. Global routing without extra iterations, on each
design after global placement, gave::

    design                  M2        M4        M6     Total overflow
    floorplan of top-06   289,536   540,138   188,497   1,081,970
    west area without rows 302,610   578,231   187,515   1,160,298

The overflow did not fall, and it stayed in the two channels across the
whole width (x = 80 to 600 um). The nets named there are ``deq_data``,
``enq_data``, ``u_buffer/write_data_q`` and ``u_buffer/bank_data``. The
dequeue bus (``deq_data``, 512 bits) is one net a bit that reaches all
eight partitions, so every bit runs the length of both partition rows,
and each partition's 512-bit ``enq_data`` runs along its row to the
buffer's write path. Near the west end of a row that is 2,000 to 2,500
wires, against about 860 horizontal tracks: some 540 in the 12 um channel
on M2, M4 and M6 after the router's derating, and the 320 M6 tracks that
each partition leaves to the top.

4. Not checked
==============

Detailed routing, the GDS, the hand-off views, the sign-off run, flat
timing and the hierarchy-wide clock and skew reports on a routed top are
not in this record: the single detailed pass was stopped at 40% of its
first iteration with 920,240 violations, since the trial above showed
that the floorplan has to change first. Placement was not run through
the early sign-off checks this time.

5. Next change
==============

The cell buses need about three times the horizontal tracks that the
floorplan gives them along the partition rows. The ways out are to bring
the buses to each partition across the bank rows, where M5 and M7 run
over the macros with little use (registered copies of the dequeue bus in
each bank column, kept apart in synthesis), to widen the channels between
the partition and bank rows, or to narrow the buses with more beats a
cell. Each is to be judged at global routing before the next detailed
route.
