==================================================
top-10: top on the restructured setup paths
==================================================

1. Cause and fix
================

Run top-09's sign-off run missed setup by 1,394.1 ps at SS, from the
buffer manager's round robin into the bank addresses, and its rtl check
paired 107 registers wrongly. Commits ``7ea87d8`` and ``9714699``
restructure the top's setup paths and pack the queue manager's arrays
(README, RTL freeze). Run top-10 takes the RTL of commit ``3c2ea74``
through the flow of run top-09 on the partition of runs port-07 and
port-08: the top was built through routing on the partition's views after
its tree (``make -o port-abstract top-route
PORT_VIEWS_DIR=build/flow/cqf_port_cts``, placement and the tree on 7
threads, routing on 14), and its GDS merges the routed partition of run
port-08, whose outline and pins are those of the views.

The first detailed routing was killed by the kernel for memory at 35.2 GB
in its second iteration, while the partition was routed beside it. It
was run again from the saved global route, with the partition's router
stopped until it had finished.

2. Figures
==========

The table gives the top's figures after each stage beside those of run
top-09. Timing is at SS, with estimated wires after the tree and
global-route parasitics after global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-09
     - top-10
   * - core_clk setup WNS after the tree
     - -1,083.9 ps
     - -961.3 ps
   * - Hold WNS after the tree
     - -25.6 ps
     - -34.3 ps
   * - core_clk setup WNS at global route
     - -1,326.5 ps
     - -1,350.9 ps
   * - Hold WNS at global route
     - -93.9 ps
     - -142.6 ps
   * - Global route overflow (tracks)
     - 40,434
     - 45,603
   * - Detailed route violations by iteration
     - 112,409, 65,877
     - 126,181, 68,652
   * - Detailed route peak memory
     - 35.5 GB
     - 36.6 GB

The tree's balance step measured the partitions' pins late again::

    clock_balance: partition pins at 487.8 ps, later than their window at 300 ps
    clock_balance: partitions arrival  486.2 ps, target  487.8 ps
    clock_balance: registers  arrival  714.2 ps, target  715.9 ps
    clock_balance: macros     arrival  660.8 ps, target  635.9 ps

Global routing reported::

    M2             3989120        965668           24.21%             8 /  0 / 8027
    M4             3926186        975675           24.85%             8 /  1 / 7046
    M6             3542389        936653           26.44%             6 /  0 / 6137
    M7             3776744        764700           20.25%             1 /  5 / 20985
    Total         24814920       7234843           29.16%            24 / 21 / 45603

The restructuring gains 122.6 ps after the tree, and loses it again at
global routing, where the worst paths become wire-bound.

3. Routed top
=============

The route stage ended with 68,652 violations after its two iterations,
and the finishing stage streamed the GDS with the routed partitions of
run port-08 merged. The flow's final report measured a static drop of
11.65% on VDD (73.4 mV) and 71.3 mV on VSS with its own supply model.
``runs/pictures/top-10-route.png`` is the flow's final picture, scaled
down: the router's violations lie along the spine between the bank rows,
in the west column and at the partitions' pins.

4. Sign-off run
===============

The whole run (``signoff run signoff/cqf_top.toml -j 12 --record``) was
started on the routed top while the partition's run was ending. Its
checks of function, structure and timing ended with the lines below; the
later checks follow after them::

    OPEN  size         1 of 2 items passed, 45 s
    PASS  bench        31 of 31 items passed, 81 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  structure    6 of 6 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  placement    4 of 4 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  crossings    9 of 9 items passed, 266 s
    PASS  gatesim      22 of 22 items passed, 504 s
    PASS  mutants      2 of 2 items passed, 978 s
    PASS  grid         7 of 7 items passed, 1184 s
    FAIL  rtl          6 of 7 items passed, 1288 s
            fail pending/*: nothing fails under the pending row cqf_top:rtl: remove the row
    PASS  power        20 of 20 items passed, 1528 s
    OPEN  electrical   1 of 13 items passed, 1838 s
    PASS  parasitics   3 of 3 items passed, 1841 s
    PASS  corners      11 of 11 items passed, 1844 s
    OPEN  slack        31 of 42 items passed, 1845 s

The later checks ended with::

    PASS  exceptions   3 of 3 items passed, 3683 s
    FAIL  clocks       11 of 16 items passed, 3684 s
            fail port_skew/func/SS/core_clk: 0.28039 ns (at most 0.05555), u_dequeue/deq_valid[3]$_SDFF_PN0_/CLK at 0.3955, mean 0.6759; 2 of 70 port registers over
            fail slew/func/TT: 114.78 ps (at most 60), u_buffer/read_data[423]$_DFF_P_/CLK; 10 of 12675 pins over
    PASS  constrained  19 of 19 items passed, 3684 s
    PASS  sdc          37 of 37 items passed, 3686 s
    FAIL  macros       18 of 19 items passed, 3698 s
            fail lef/cqf_port: 4 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on SLVTN, the obstructions on SLVTP
    FAIL  ir           0 of 2 items passed, 3990 s
            fail drop/VSS: 2.9991 % (at most 2), 21 mV at clkbuf_leaf_361_core_clk_registers (233.658, 336.96)
            fail drop/VDD: 2.5331 % (at most 2), 17.7 mV at clkbuf_leaf_470_core_clk_registers (339.66, 223.83)
    FAIL  drc          3 of 19 items passed, 4290 s
    FAIL  lvs          6 of 7 items passed, 4476 s
            fail shorts: 1140 shorts: VDD to VSS to alloc_addr[7] to boundary_near[0], mac7_tx_ctrl[1] to mac7_tx_data[24], mac4_tx_data[31] to net1298, mac4_tx_data[23] to net1328, mac4_tx_ctrl[4] to net1332 and 1135 more

The routing check and the verdict came last::

    FAIL  routing      4 of 44 items passed, 7668 s
            fail rules/Cut_Short/V6: 3967 in .../routing/violations.txt: mac0_rx_ctrl[2] and mac0_rx_ctrl[4] at 43.856 437.712 um, ... and 3964 more
            fail rules/Lef58CutSpacingTable/V6: 5802 in .../routing/violations.txt: deq_data[1314] and u_buffer/bank_data[1833] at 477.584 253.040 um, ... and 5799 more
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cqf_top (not signed off): 19 passed; failed: rtl, macros, routing, ir, drc, lvs, clocks; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The levels check passes: it finds the partition's own run SIGNOFF PASS on
the same GDS and RTL. Routing, DRC and LVS fail on what the detailed
router left after its two iterations (4,480 shorts in the routing check's
count). The LEF difference comes from building the top on the
partition's views after its tree, whose threshold-voltage obstructions
differ from the routed partition's. Each miss stands in
``signoff/pending``.

The power check gives each macro's power from the workload's activity:
0.18 to 0.20 mW for each buffer SRAM, 0.165 mW for each free list and
0.18 mW for each link RAM, against the 5 mW and 1.5 mW of the supply
budget, which confirms DR-15's clock gating on this layout. The drop
check does not: the static drop is 2.53% on VDD and 3.00% on VSS against
2% at the top, both at register clock leaves.

The rtl check now pairs every register and macro input, so the packed
arrays of commit ``9714699`` did what they were for, and its pending row
is removed. The crossings pass on the routed netlist, which confirms the
crossing list (DR-10) on this layout. The worst setup paths at each
corner::

    fail setup/func/SS: -1.4465 ns (at least 0), u_enqueue/enq_ready[4]$_SDFF_PN0_/QN to u_buffer/write_data_q[220]$_DFFE_PP_/D; 7288 of 36703 endpoints miss, by 3312 ns in all
    fail setup/func/TT: -1.0382 ns (at least 0), u_enqueue/enq_ready[4]$_SDFF_PN0_/QN to u_buffer/write_data_q[220]$_DFFE_PP_/D; 4590 of 36703 endpoints miss, by 1229 ns in all
    fail setup/func/FF: -0.84181 ns (at least 0), u_enqueue/enq_ready[4]$_SDFF_PN0_/QN to u_buffer/write_data_q[220]$_DFFE_PP_/D; 2292 of 36703 endpoints miss, by 670.6 ns in all
    fail hold/func/SS: -0.16675 ns (at least 0), u_buffer/write_data_q[220]$_DFFE_PP_/QN to u_buffer/write_data_q[216]$_DFFE_PP_/SI; 96 of 36684 endpoints miss, by 2.533 ns in all
    fail slew/func/SS: 5551 pins over; worst u_buffer/read_data[1210]$_DFF_P_/SI 0.8827 ns (at most 0.32)

The worst setup path moved from the buffer manager's round robin (run
top-09) to the enqueue grant through the write mux into the write data
registers, as the trial placement had shown. The hold misses are the
write data registers' scan paths, whose neighbours in the chain sit far
apart across the column trees.

5. Own checks
=============

``make own`` on both routed levels gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - setup -1,446.4 ps on 8,243 endpoints and hold -603.7 ps on 878 at
       SS; setup -841.8 ps and hold -462.8 ps at FF; shift setup +753.9 ps
   * - Cell buses (DR-14)
     - 27 of 80 path sides over their budget: enqueue top side up to
       1,132.2 ps, dequeue partition side 326.8 to 563.7 ps on every
       copy, schedule up to 732.3 ps inside and 1,021.6 ps at the top
   * - core_clk across both levels
     - partition pins 355.7 to 445.6 ps, insertion up to 913.1 ps,
       unscheduled skew 517.6 ps
   * - Skew schedule
     - 0 of 48 macro clock pins within 20 ps of -80 ps, -39.9 to +47.3 ps
   * - Port clocks
     - pass (rx 106.3 ps and 5.0 ps skew, tx 74.8 ps and 7.6 ps)
   * - Hold buffers
     - pass: partition 8.33%, top 3.78% of standard-cell area
   * - SLVT share
     - pass: partition 13.8%, top 17.1%, whole design 14.8% of cells
   * - Geometry
     - fails only on the abstract's M6 (30.1% of the tracks free against
       a third); the routed partition leaves 71.9%

The scan flush (``make scan-flush`` on both routed databases) passed
every chain: the partition's four (6,720, 675, 108 and 142 flops) and the
top's chains 32 and 33 on ``core_clk`` with 6,264 flops each and chain 34
on ``ring_clk`` with 142.

The cell-bus check confirms DR-14's budgets as unmet on this layout. On
the inputs, the partition side is mostly a hold buffer that the
partition's own hold repair put at the pin (491 ps on ``u_port2``'s
``deq_data`` into a transmit slot, 619 ps on ``u_port7``'s
``cyc_rx_bin``), and the top side mostly an unbuffered wire (646 ps and
906 ps), since repair after global routing is off at the top::

    646.14 1485.58 u_port2/hold4548/A
    491.08 1976.65 u_port2/hold4548/Y
      0.23 2029.44 u_port2/u_tx_cells/g_slot[0].data_q[362]$_DFF_P_/D

6. Not checked
==============

``make handoff`` was not run on this layout: its top stages take the
routed partition's views, and the top was built on the views after the
partition's tree, so it would have started the top again from synthesis.
The hand-off views on record are those of run top-09. The pending rows
for clocks, macros, drop, DRC and LVS were written while the run went
on, after it had read the pending list, so the run's own verdict counts
them as failures rather than open items; it was not run again.
