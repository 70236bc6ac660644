=====================================================
port-06: cqf_port routed, streamed and signed off once
=====================================================

1. Cause and fix
================

Run port-06 takes the partition from synthesis to GDS for the first time,
with the RTL of commit ``a702ec3`` and the flow of commit ``c22d0c1`` and
later (``make port-abstract port-typical NUM_CORES=12``). The clock-tree
step reads the SDC again with propagated clocks, repairs setup, and repairs
hold with the kit's hold buffers freed (the platform bars every ``*xp*``
cell). With BUFx2 alone, hold repair stopped at 6,368 buffers (RSZ-0060).

Two earlier attempts missed setup at the transmit slots' clock gates, whose
enable was ``deq_valid``: the gate is clocked about 125 ps ahead of its
registers at SS, and the port budget leaves no room for that. Commit
``a702ec3`` enables each slot's gate from registers (the write pointer and
the slot's valid bit). The same structure remains in the packer's output
buffer, whose gates take ``enq_ready``, and that is the one setup miss left.

2. Figures
==========

The table gives the routed figures. Timing is from the sign-off run
(``signoff run signoff/cqf_port.toml``), the rest from the flow's logs and
the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline, core utilization
     - 136.08 x 68.04 um, 61.3% of the core after the tree and hold repair
   * - Standard cells (logic, hold buffers)
     - 35,004 (30,882, 4,122)
   * - Standard-cell area, hold-buffer share
     - 5,427 um2, 7.7%
   * - SLVT share of cells
     - 14.8%
   * - core_clk mean insertion, pin to sinks at SS
     - 215.4 ps (routed, extracted)
   * - Global route overflow
     - 0 (23.6% of the M2 to M6 resource used)
   * - Detailed route violations by pass
     - 9,993, 1,202, 564, 20, 0
   * - Setup at SS, func (sign-off)
     - -26.5 ps on 2 of 15,276 endpoints
   * - Stage times on 12 threads
     - synthesis 1.2 min, placement 5 min, tree 3.9 min, global route 11 min, detailed route 89 min

The worst path, from the sign-off run's report::

    fail setup/func/SS: -0.026466 ns (at least 0), enq_ready to u_pack/u_enq_gate.u_icg/ENA;
    2 of 15276 endpoints miss, by 0.0482 ns in all

3. Next change
==============

The packer's two output gates (``u_pack/u_enq_gate`` and
``u_pack/u_spare_gate``) take ``enq_ready`` in their enables, as the
transmit slots took ``deq_valid``. The gates should be enabled from
registers, with ``enq_ready`` only choosing what is kept, as in commit
``a702ec3``.

4. Not checked
==============

The sign-off run's own list of results is in ``runs/README.rst``. The
structure and crossing entries were added after this run and are checked
by a run of their own.

5. Second sign-off run
======================

The layout of run port-06 was run through ``signoff`` again in full on
commit ``cd92899`` (``signoff run signoff/cqf_port.toml -j 4 --record``),
after the RTL changes of commit ``07f586e``, which touch only the top's
files, the bench runs ``links`` and ``init``, and the structure and
crossing entries. The verdict was SIGNOFF OPEN: 25 checks passed, and
setup is the one open item, with the same figure as before. A first run
the same day failed only ``record``, because ``runs/signoff.csv`` did not
yet hold all fourteen of the run's figures. The second run wrote them.

The tool's lines from the second run::

    PASS  crossings    10 of 10 items passed, 977 s
    PASS  bench        14 of 14 items passed, 1016 s
    OPEN  slack        35 of 36 items passed, 1042 s
            fail setup/func/SS: -0.026466 ns (at least 0), enq_ready to u_pack/u_enq_gate.u_icg/ENA; 2 of 15276 endpoints miss, by 0.0482 ns in all
    PASS  gatesim      16 of 16 items passed, 2722 s
    PASS  drc          3 of 3 items passed, 2789 s
    PASS  rtl          5 of 5 items passed, 2826 s
    PASS  mutants      2 of 2 items passed, 3237 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cqf_port (not signed off): 25 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The other eighteen checks that ran passed as well (lock, placement, size,
structure, design, equiv, lvs, grid, parasitics, electrical, corners,
power, routing, coverage, ir, constrained, clocks, exceptions, sdc). The
DRC deck ran on 36 of the die's 98 windows, as the tool samples them,
and 14,613 markers in 15 rules that stock blocks also break were not
judged. Power is 7.36 mW at the workload.
