=====================================================
port-08: cqf_port with a setup margin after global routing
=====================================================

1. Cause and fix
================

Run port-07 missed the cell bus's output budget by 18.5 ps on 39
``enq_data`` outputs, which the repair after global routing had seen met
on its estimated wires. The repair after global routing now aims for
30 ps of setup slack (commit ``8ac1412``), and run port-08 routes the
layout of run port-07 again from global routing (``make port-final
port-abstract port-typical NUM_CORES=4``); synthesis, placement and the
tree are those of run port-07.

At the margin the repair found 575 endpoints to work on, resized 763
cells (655 of them to a faster threshold voltage) and inserted 28
buffers::

    repair_timing -setup_margin 30 -hold_margin 10 -repair_tns 100 -verbose
    [INFO RSZ-0094] Found 575 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 28 buffers.
    [INFO RSZ-0051] Resized 763 instances: 108 up, 0 up match, 0 down, 655 VT

2. Figures
==========

The table compares the two routed layouts. Timing, power and drop are from
the sign-off runs, the rest from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-07
     - port-08
   * - Placed cells, standard-cell area
     - 34,235, 5,416 um2
     - 34,268, 5,422 um2
   * - Detailed route violations by pass
     - 10,060, 1,276, 672, 18, 0
     - 9,945, 1,157, 712, 12, 3, 3, 0
   * - Setup at SS, func, internal
     - met
     - +30.1 ps
   * - Output budget at SS, TT, FF
     - -18.5 ps, \-, \-
     - +18.2 ps, +64.1 ps, +86.8 ps
   * - Hold at SS, TT, FF
     - +6.6, +5.6, +0.5 ps
     - +7.2, +6.7, +1.3 ps
   * - Power, workload
     - 7.35 mW
     - 7.36 mW
   * - Static drop
     - 1.44 mV
     - 1.44 mV (0.21%)
   * - Detailed route time
     - 27 min on 8 threads
     - about 45 min on 4 threads beside the top's router

The first sign-off run (``signoff run signoff/cqf_port.toml -j 3
--record``) passed every check but slack, and slack failed only on its
pending row::

    FAIL  slack        36 of 37 items passed, 502 s
            fail pending/output_setup/func/SS: nothing fails under the pending row cqf_port:slack:output_setup/func/SS: remove the row
    PASS  drc          3 of 3 items passed, 2061 s
    PASS  gatesim      18 of 18 items passed, 2259 s
    PASS  rtl          5 of 5 items passed, 2305 s
    PASS  mutants      2 of 2 items passed, 2686 s
    SIGNOFF FAIL cqf_port (not signed off): 25 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The row was removed and the run made again in full. The first try of it
was killed by the kernel for memory while the top's router ran beside it;
the second ended::

    PASS  slack        36 of 36 items passed, 559 s
    PASS  drc          3 of 3 items passed, 2117 s
    PASS  rtl          5 of 5 items passed, 2201 s
    PASS  gatesim      18 of 18 items passed, 2244 s
    PASS  mutants      2 of 2 items passed, 2641 s
    SIGNOFF PASS cqf_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The mutants check caught 28 of 30 and 17 of 20 control mutants. Its
survivors are the two receive FIFO mutants, the bin check and the ring
node's ``request_sync`` named in the README, and the transmit slot 3
mutant, which this run left undecided.

``runs/pictures/port-08-route.png`` is the flow's final picture, scaled
down.
