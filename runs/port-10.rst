=====================================================
port-10: cqf_port with its MAC ports on the clock pin
=====================================================

1. Cause and fix
================

The partition's SDC referred its MAC ports to the mean clock arrival at
its registers, like its cell buses. The top refers its MAC pins to the
partition's clock pin, where its own tree ends, and joins each MAC pin to
the partition's pin by 2 um of wire across the edge gap. The partition's
timing view therefore asked for 15.7 ps of hold at ``mac_rx_data`` at SS
beyond the clock pin, which that wire cannot give, and the top padded
every MAC input with hold buffers, legalized up to 80 um away in the
channels beside the partitions (run top-17, -26.9 ps on
``u_port0/mac_rx_data[21]`` placed).

The cell buses come from the top's registers, which the top's tree
balances to the partitions' mean sink arrival, so the mean is the right
reference for them. The MAC data comes from outside the block, launched
on the MAC clock as it enters. The MAC ports of both modes now count
from the clock pin (``-clock rx_clk`` and ``-clock tx_clk`` without a
reference pin), and the sign-off configuration judges them ``against =
"pin"``. The budgets are unchanged (1,030 ps in functional mode, 4,000
ps in shift mode). The partition's hold repair now covers its own tree on
the MAC inputs, with the delay cells inside the partition.

Run port-10 builds the partition to GDS with ``make port-final
port-abstract port-typical NUM_CORES=8`` on the RTL of commit ``3c2ea74``,
unchanged since, and signs it off with ``signoff run
signoff/cqf_port.toml -j 4 --out build/signoff/cqf_port``.

2. Figures
==========

The table compares the routed layout with that of run port-09. Timing,
power and drop are from the sign-off runs, the rest from the flow's logs
and the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-09
     - port-10
   * - Most hold asked at a MAC input beyond the clock pin, routed views
     - 15.7 ps at SS on ``mac_rx_data`` (run top-17)
     - -75.5 ps at SS, -33.1 ps at FF (``mac_tx_ready``)
   * - Placed cells, standard-cell area
     - 34,260, 5,421 um2
     - 34,403, 5,436 um2
   * - Hold buffers, share of cell area
     - 4,441 cells, 8.32%
     - 4,584 cells, 8.57%
   * - Detailed route violations by pass
     - 10,068, 1,194, 758, 20, 0
     - 10,244, 1,134, 725, 23, 4, 4, 0
   * - Setup at SS, func, internal
     - +36.8 ps
     - +38.9 ps (``deq_valid`` into ``slot_valid[0]``)
   * - Output budget at SS, TT, FF
     - +12.3, +58.3, +81.3 ps
     - +16.0, +64.2, +86.4 ps (``enq_data[430]``)
   * - Hold at SS, TT, FF
     - +7.0, +9.0, +6.8 ps
     - +7.5, +8.0, +7.0 ps
   * - Cell-bus inputs, partition side at SS
     - 107.3 to 173.2 ps
     - 108.9 to 172.8 ps (``make port-inputs``)
   * - rx_clk and tx_clk insertion, skew
     - \-
     - 106.6 and 5.2 ps, 74.4 and 7.1 ps (``make port-clocks``)
   * - M6 tracks free in the abstract, routed
     - 360, 769 of 1,063
     - 360, 776 of 1,063 (``make geometry``)
   * - Power, workload; static drop
     - 7.35 mW; 1.44 mV (0.21%)
     - 7.35 mW; 1.44 mV (0.21%)
   * - Stage times on 8 threads
     - \-
     - placement 1.3 min, tree 1.6 min, global route 5.5 min, detailed route 33 min, 53 min in all with synthesis and views

The 143 further hold cells sit on the MAC inputs. On the top placed on
these views (run top-21) the worst hold slack into a MAC input is
+100.8 ps on ``mac0_rx_data[51]`` and +69.9 ps on ``mac0_tx_ready`` at
FF with ideal clocks, so the top no longer needs to pad them.

3. Sign-off
===========

The sign-off run ended::

    PASS  slack        36 of 36 items passed, 947 s
    PASS  drc          3 of 3 items passed, 1550 s
    PASS  rtl          5 of 5 items passed, 1554 s
    PASS  gatesim      18 of 18 items passed, 1570 s
    SIGNOFF PASS cqf_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The mutants check caught 28 of 30 (93.3%) and 18 of 20 control mutants
(90.0%), as in run port-09.

4. Not checked
==============

The top was placed on these views (runs top-21 to top-26) but not taken
through its tree or routing, so the hold of the MAC inputs after the
top's tree, flat timing and the cell-bus check were not run on them. The
geometry check's floorplan part for the top failed, since this build
holds no placed top in ``build/``. ``make handoff`` and the scan flush
were not run on this layout.

5. Sign-off again on new bench cases
====================================

The bench's run ``resets`` gained a receive reset of port 4, and the
case writer now takes each frame's cycle from the schedule in force when
its bin drains (commit ``9d343dc``). The partition's bench reads that
run, so ``signoff run signoff/cqf_port.toml -j 4`` was repeated on the
same layout with the merged cases. It ended as before::

    PASS  bench        15 of 15 items passed, 787 s
    PASS  coverage     3 of 3 items passed, 1001 s
    PASS  mutants      2 of 2 items passed, 1822 s
    SIGNOFF PASS cqf_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup (+16.0 ps on the outputs), hold (+7.0 ps) and the mutants (28 of
30, control 18 of 20) are unchanged.
