==================================================
top-13: long wires buffered, and the overflow
==================================================

1. Cause and fix
================

Run top-12's placed top kept long top-level wires with one buffer: the
dequeue data from the center read register reached the partitions through
one BUFx24 and 168 fF of wire (1,030 ps to the far pin), and ``scan_in[12]``
reached ``u_port3`` with a slew of 3.1 ns. The stock resize step sets no
wire length. Commit ``d16f334`` buffers long wires at most 100 um apart
after it (``flow/scripts/wire_repair.tcl``), and commits ``10a7e69`` to
``06013f0`` time the core_clk scan ports in func mode against a tenth of the
period, since the chains do not shift in that mode. Run top-13 takes the
RTL of run top-12 through synthesis and placement with these settings on
the routed partition of run port-08, on 5 threads.

2. Placement
============

The table gives the placed top at SS with placement parasitics and ideal
clocks (``make top-report``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12
     - top-13
   * - Worst setup slack, core_clk
     - -220.6 ps
     - -222.6 ps
   * - Total negative slack
     - -24.3 ns
     - -12.3 ns
   * - Failing endpoints after repair
     - 634
     - 301
   * - Grant (E0)
     - -20.0 ps
     - -7.5 ps
   * - Write merge (E2)
     - +5.2 ps
     - +127.6 ps
   * - Dequeue data (D3)
     - -169.6 ps
     - +264.6 ps
   * - Cells, standard-cell area
     - 89,765, 13,761.0 um2
     - 103,151, 16,431.4 um2

The wire repair found 7,524 long wires and inserted 14,077 buffers, and
warned that its optimum spacing on this platform is 151 um (RSZ-0065).
The next run takes 150 um. Every cell-bus path now meets timing except the
grant. The worst paths are the buffer manager's candidate pair, from
``g_bank[*].popped`` and ``issue_push_index`` into ``pair_first_q`` and
``pair_second_q`` (-222.6 to -126.0 ps, 37 endpoints), about 900 ps of
logic and buffers between the free lists at the two ends of the spine.
After them come the link RAM's read address (-95.9 ps) and the timer's
``cyc_tx_bin`` into the queue manager (-64.1 ps). These are structural:
the candidate pair is picked in one cycle from the state of all eight
free lists.

.. image:: pictures/top-13-place.png

3. Global-route overflow
========================

``make top-congestion`` routes the placed top once, without extra
iterations and with congestion allowed. The clock is still one net of
9,135 terminals at this stage.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3998184       1061409           26.55%            58 /  1 / 95296
   M4             3926186        905951           23.07%            37 /  0 / 80688
   M6             3542389       1057202           29.84%            20 /  1 / 37132
   M7             3776744        373769            9.90%             1 / 12 / 24559
   Total         24823984       5799866           23.36%            119 / 41 / 248600

Usage is 23%, so the overflow is local. Binned by 40 um, it lies in the two
row channels between the partitions and the bank rows (up to 2,669 in one
bin, at the south partitions' inner edges), in the bank rows' channels
and gaps, and at the east end of both partition rows. The nets named most
often are the long-wire buffers' own nets, the read mux's column outputs
and the bank read data, the write column selects and the MAC data of
ports 3 and 7.

An earlier global route of run top-12's tree (stock step, 30 extra
iterations, repair after routing) was stopped after its fifth extra
iteration, 25 minutes in, because each iteration took about four
minutes. Detailed routing was not started: global routing does not end
without overflow, which the top's routing stage now requires.
