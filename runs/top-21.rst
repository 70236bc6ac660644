=====================================
top-21: the top placed on run port-10
=====================================

1. Run
======

Run top-21 is the top's synthesis, floorplan and placement of main's RTL
(commit ``fb2fd74``) with main's settings, on 4 threads, on the routed
views of run port-10, with the flow's own make targets run in a folder of
their own. It is the reference for runs top-20 and top-22 to top-24, and
it shows the top on the partition whose MAC ports count from its clock
pin.

2. Figures
==========

The table compares the placed top with run top-19, at SS with ideal
clocks (``make top-report``), and the overflow of ``make top-congestion``.
The hold into the MAC inputs is from a session at FF on the same
placement, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-19
     - top-21
   * - Worst setup, TNS
     - -165.9 ps, -8.0 ns
     - -166.9 ps, -7.7 ns
   * - Worst path
     - ``issue_push_index`` to ``pair_second_q[0]``
     - the same
   * - Hold into a MAC input, FF
     - -26.9 ps on ``u_port0/mac_rx_data[21]`` (run top-17)
     - +100.8 ps on ``mac0_rx_data[51]``, +69.9 ps on ``mac0_tx_ready``
   * - Cells, standard-cell area
     - 101,077, 16,717.4 um2
     - 101,084, 16,718.8 um2
   * - Global-route overflow before extra iterations
     - 44,790
     - 44,853 (M4 19,599, M2 9,948, M6 6,788)

With ideal clocks the MAC inputs keep about 100 ps of hold margin, so
the top's hold repair, which runs after its tree, is not expected to pad
them. That was not checked, since the tree was not built. Setup and overflow are those of run top-19 within
1 ps and 0.2%, so the partition's change does not move the top's other
figures.

3. Not run
==========

The tree and routing were not run on this placement.
