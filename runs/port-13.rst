=======================================================
 port-13: cqf_port with the kept counts of every entry
=======================================================

1. Cause and fix
================

A frame paused before its VLAN tag across two receive boundaries was
checked against the count of the stream matched by the frame before it.
``port_classify`` kept its count aside at the clear of its own cycle's
counters, but read it through ``stream_select``, which is set only once
the frame's match is known (partition bench run ``budget_pause``: the
frame dropped, DROP_OVER_BUDGET 1). Commit ``b044797`` keeps the counts of
all 8 entries aside at that clear and selects the frame's own entry at
its end (specification section 2.1). The 192 added flip-flops are the
main part of the 733 more synthesized cells.

Run port-13 builds the partition with ``make port-abstract port-typical
NUM_CORES=8`` on commit ``d385686`` (RTL of ``b044797``) and signs it off
with ``signoff run signoff/cqf_port.toml -j 4 --record --out
build/signoff/cqf_port``, which renewed the partition's figures in
``runs/signoff.csv``. The flow took 63 minutes.

2. Figures
==========

The table compares the routed layout with that of run port-12. Timing,
power and cell counts are from the sign-off run, the rest from the flow's
logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-12
     - port-13
   * - Synthesized cells
     - 29,372
     - 30,105
   * - Placed cells, standard-cell area
     - 34,693, 5,462 um2
     - 35,677, 5,610 um2
   * - Detailed route violations by pass
     - 10,188, 1,144, 691, 7, 4, 4, 0
     - 10,721, 1,158, 674, 26, 0
   * - Setup at SS, func, internal
     - +17.6 ps
     - +26.6 ps (``deq_bin[0]`` into ``u_tx_cells/slot_bin[3]``)
   * - Output budget at SS
     - +14.1 ps
     - +18.6 ps (``enq_data[310]``)
   * - Hold at SS, TT, FF
     - +16.3, +12.5, +6.4 ps
     - +10.9, +5.8, +1.1 ps (``scan_in[2]`` into the scan input of
       ``u_tx_mac.mac_tx_data[2]``)
   * - Power, workload
     - 7.45 mW
     - 7.81 mW

3. Sign-off
===========

The sign-off run ended::

    PASS  rtl          5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cqf_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The mutant check caught 29 of 30 and 18 of 20 control mutants, with the
same survivors as run port-12.

4. Not checked
==============

The scan chains' lengths and the own checks of the partition are read
with the top's run top-39 and recorded there. The hold margin at FF is
1.1 ps, on a scan hop from the partition's scan input.
