==============================================
port-12: cqf_port with the function repairs
==============================================

1. Cause and fix
================

Directed runs of the bench showed three partition functions failing with
legal input. A frame whose first cell waited at the head of the transmit
buffer across a restart two bins on, or that was captured in the cycle in
which the registered draining bin changed, was dropped in DROP_TAG
(runs ``restart_tag`` and ``tag_edge``). Frames whose words were already
in the transmit FIFO or on the MAC at a transmit reset were counted
nowhere (``tx_reset_count``: DROP_TX_RESET 4 of 6). A frame whose words
spanned two receive boundaries was checked and charged against the
counter of the cycle it ended in (``budget_span``). Commit ``d8c3892``
mends each in ``port_tx_cells``, ``port_tx_mac`` and ``port_classify``
(specification sections 2.1, 2.4 and 9.2). The frame-sent toggle is a new
crossing from ``tx_clk`` to ``core_clk``, listed in the sign-off
configuration.

Run port-12 builds the partition with ``make port-abstract port-typical
NUM_CORES=8`` on commit ``47bde9f`` (RTL of ``d8c3892``) and signs it off
with ``signoff run signoff/cqf_port.toml -j 4 --record --out
build/signoff/cqf_port``, which renewed the partition's figures in
``runs/signoff.csv``. The flow took 61 minutes, 30 of them in detailed
routing. A first start of the same flow was discarded when the design
file's run list changed under it, since that file is an input of
synthesis.

2. Figures
==========

The table compares the routed layout with that of run port-10, whose
RTL run port-11 rebuilt with the same figures. Timing, power and cell
counts are from the sign-off runs, the rest from the flow's logs and
``make scan-flush-port``.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-10
     - port-12
   * - Synthesized cells
     - 28,791
     - 29,372
   * - Placed cells, standard-cell area
     - 34,403, 5,436 um2
     - 34,693, 5,462 um2
   * - Detailed route violations by pass
     - 10,244, 1,134, 725, 23, 4, 4, 0
     - 10,188, 1,144, 691, 7, 4, 4, 0
   * - Setup at SS, func, internal
     - +38.9 ps
     - +17.6 ps (``deq_bin[0]`` into ``u_tx_cells/slot_bin[5]``)
   * - Output budget at SS
     - +16.0 ps
     - +14.1 ps (``enq_data[382]``)
   * - Hold at SS, TT, FF
     - +7.5, +8.0, +7.0 ps
     - +16.3, +12.5, +6.4 ps
   * - Power, workload
     - 7.35 mW
     - 7.45 mW
   * - Scan chains, flops
     - 6,720, 675, 108, 142 (run port-08)
     - 6,765, 675, 109, 142, every chain flushes

The worst internal setup path now ends at a slot's tag register, whose
input selects the new draining bin for a cell captured in the boundary
cycle.

3. Sign-off
===========

The sign-off run ended::

    PASS  slack        36 of 36 items passed, 274 s
    PASS  drc          3 of 3 items passed, 1260 s
    PASS  rtl          5 of 5 items passed, 1406 s
    PASS  gatesim      24 of 24 items passed, 1427 s
    PASS  mutants      2 of 2 items passed, 1720 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cqf_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The mutant check caught 29 of 30 and 18 of 20 control mutants. The
survivors are the receive FIFO's reset handshake (two) and the ring
node's request synchronizer.

4. Not checked
==============

``make port-clocks``, ``make port-inputs``, ``make geometry`` and the
SLVT share were not run on this layout. The record check was written,
not compared, since the figures moved with the RTL.
