=======================================================
port-07: cqf_port with register-driven packer gates
=======================================================

1. Cause and fix
================

Run port-06 missed setup by 26.5 ps from ``enq_ready`` into the enables
of the packer's output gates. Commit ``9d68151`` makes the output and
spare banks a two-entry ping-pong whose gates are enabled from registers,
with a one-hot read pointer kept in nine copies choosing the bank that
drives ``enq_data``. Run port-07 takes the partition from synthesis to GDS
on the RTL of commit ``3c2ea74`` (``make port-cts NUM_CORES=12``, then
``make port-final port-abstract port-typical NUM_CORES=8``).

The gates' setup miss is gone, and setup passes at every corner inside
the partition. The output budget of the cell bus now misses instead: the
``enq_data`` outputs come through the bank select after the registers,
and 39 of them are 18.5 ps short at SS. The repair after global routing
had seen them met on its estimated wires.

2. Figures
==========

The table gives the routed figures. Timing, power and drop are from the
sign-off run (``signoff run signoff/cqf_port.toml -j 5 --record``), the
rest from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-06
     - port-07
   * - Cells after synthesis
     - 29,802
     - 28,791
   * - Placed cells, standard-cell area
     - 35,004, 5,427 um2
     - 34,235, 5,416 um2
   * - Core utilization
     - 61.3%
     - 61.6%
   * - Detailed route violations by pass
     - 9,993, 1,202, 564, 20, 0
     - 10,060, 1,276, 672, 18, 0
   * - Setup at SS, func, internal
     - -26.5 ps on 2 endpoints
     - met
   * - Output budget at SS, func
     - met
     - -18.5 ps on 39 of 619 endpoints
   * - Setup at TT, FF
     - \-
     - +33.4 ps, +59.3 ps
   * - Hold at SS, TT, FF
     - \-
     - +6.6 ps, +5.6 ps, +0.5 ps
   * - core_clk mean insertion at SS
     - 215.4 ps
     - 222.7 ps
   * - Power, workload
     - 7.36 mW
     - 7.35 mW
   * - Static drop
     - \-
     - 1.44 mV (0.21%)
   * - Stage times
     - detailed route 89 min on 12 threads
     - placement 2.1 min and tree 1.4 min on 12 threads, global route 3.5 min and detailed route 27 min on 8

The sign-off run ended::

    FAIL  slack        35 of 37 items passed, 504 s
            fail output_setup/func/SS: -0.018495 ns (at least 0), u_pack/read_select[10]$_SDFFE_PN1P_/QN to enq_data[363]; 39 of 619 endpoints miss, by 0.3526 ns in all
            fail pending/setup/func/SS: nothing fails under the pending row cqf_port:slack:setup/func/SS: remove the row
    SIGNOFF FAIL cqf_port (not signed off): 25 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every other check passed, gate-level simulation (16 of 16), DRC, LVS,
drop and mutants among them. The worst path leaves a read-pointer copy
at 244.0 ps, fans out through a BUFx24 to 54 loads, and reaches the pin
through an OAI22 and the output buffer at 503.3 ps::

    0.0762    0.3202 v u_pack/read_select[10]$_SDFFE_PN1P_/QN (SDFHx1_ASAP7_75t_L)
    0.0433    0.3636 v u_pack/place3898/Y (BUFx24_ASAP7_75t_L)
    0.0962    0.4598 ^ u_pack/_1921_/Y (OAI22x1_ASAP7_75t_SL)
    0.0431    0.5029 ^ output939/Y (BUFx2_ASAP7_75t_L)

``make port-clocks`` passed: rx_clk 106.3 ps insertion and 5.0 ps skew,
tx_clk 74.8 ps and 7.6 ps.

``runs/pictures/port-07-route.png`` is the flow's final picture, scaled
down.

3. Next change
==============

The repair after global routing aims for 30 ps of setup slack instead of
none (``ROUTE_SETUP_MARGIN`` in the partition's settings), and the
partition is routed again from global routing.

4. Not checked
==============

The hold-buffer and SLVT shares and the partition's geometry were not
measured on this layout.
