=============================================================
port-09: cqf_port with input hold behind the input buffers
=============================================================

1. Cause and fix
================

1.1 Hold cells at the cell-bus inputs
-------------------------------------

In the flat timing of run top-10 the partition side of the cell-bus inputs
was mostly one delay cell right at the pin, 491 ps on ``u_port2``'s
``deq_data`` and 619 ps on ``u_port7``'s ``cyc_rx_bin`` at SS. The flow on
the same RTL, run again in this build from synthesis through the tree
without a change, puts an HB4xp67 on the port net of 525 of the 529
cell-bus and schedule inputs (``hold4823`` on ``cyc_rx_bin[1]`` among them). In
the partition alone, driven by the SDC's BUFx4, that cell takes 76 to
118 ps on the inputs' worst setup paths at SS. Behind the top's unbuffered
wire its input transition is far longer, and an HB4xp67 gains delay from a
slow edge about twice as fast as a BUFx2. From 10 to 320 ps of input
transition at SS and 1.44 fF, the Liberty rise delay grows from 63.8 to
124.6 ps for the HB4xp67 and from 20.6 to 49.2 ps for the BUFx2.

The constraint is read as intended after the tree. The SDC that the flow
carries from the tree on (``4_cts.sdc``) refers every cell-bus input to
``u_rx_parse/word[50]``, whose early and late arrivals at FF (135.8 and
155.9 ps) lie either side of the registers' mean of 145.8 ps. The hold
need comes from how the check is timed. With ``-min 0`` the data leaves at
the reference register's early arrival and is checked against the late
arrival of the register that captures it, so the 5% derates on both
clock paths, the 8 ps hold uncertainty and the capturing register's place
in the tree all fall on the input path. The flow's own session at FF, on
the unfixed tree, shows it for ``deq_data[0]``::

    135.8 ^ u_rx_parse/word[50]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    135.8 v input external delay
    137.5 v deq_data[0] (in)
    178.1 v hold4277/Y (HB4xp67_ASAP7_75t_L)
    195.1 v input30/Y (BUFx2_ASAP7_75t_L)
    195.3 v u_tx_cells/g_slot[2].data_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    161.9 ^ u_tx_cells/g_slot[2].data_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    174.6   data required time
     20.7   slack (MET)

With the cell removed, the same session finds -21.5 ps.

Sign-off's own reading needs the delay too. With the pin cells removed and
one corner a session, as sign-off reads the SDC (on the placement
estimate), 516 of the 529 inputs miss hold at FF (median -11.0 ps, worst
-18.2 ps) and 514 at SS (median -14.7 ps, worst -24.6 ps). ``deq_data[0]``
misses by 14.1 ps at FF and would pass by 2.0 ps without the derates. The
flow asks for more, because its session with both corners refers the
inputs to a register that is 7.4 ps earlier at FF than the one that a
session of the fast corner alone picks, and because it repairs to 10 ps
above zero. Every input therefore gets one HB4xp67, the repair's delay
cell. No corner mixes latencies here, and no stage times the inputs
against ideal clocks once the tree is built.

The cell lands at the pin because the hold repair buffers the first net
of the path that it may change, which on an input is the port net in
front of the input buffer. The partition's settings now name the inputs
that the top drives across the die (``HOLD_INSIDE_INPUTS``, the cell buses,
the schedule and ``core_rst_n``), and ``cts_repair.tcl`` marks their port
nets dont-touch before the hold repair. The mark stays in the database,
so the repair after global routing keeps off them too. The delay cell then
sits behind the input buffer, and the top's wire drives only a BUFx2. The
SDC is unchanged, so sign-off reads the same constraints as before.

1.2 M6 bands
------------

The partition kept M6 free for the top in 12 bands of 1.8 um. A track is
free only if its wire keeps its spacing to the blockages on both sides, so
each band loses a wire width and two spacings (96 nm) and held 26 or 27
tracks, 320 in all. The bands are now 2.016 um high, 30 track pitches plus
those 96 nm, which holds exactly 30 tracks wherever a band falls on the
track grid. The abstract script takes the bands from the database's M6
blockages and needed no change. The floorplan check now expects the bands
to cover 36% to 38% of the core height, and it fails the old floorplan
(32.8%).

2. Run
======

Run port-09 builds the partition to GDS on the RTL of commit ``3c2ea74``,
unchanged since, with ``make port-final port-abstract port-typical
NUM_CORES=6``. The unfixed figures come from the same build before the
change, taken from synthesis through the tree and global routing, and the
fixed flow started from that synthesis. Sign-off was run as ``signoff run signoff/cqf_port.toml -j 4
--out build/so-port``.

2.1 Hold cells at the cell-bus inputs
-------------------------------------

The table gives ``make port-inputs`` on each database, at SS with the
SDC's driving cell. The partition side runs from the pin to the capturing
register's D pin, plus its setup time, against 277.8 ps (DR-14). The hold
delay is that of the hold cells on each input's worst setup path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Unfixed, tree
     - Unfixed, global route
     - port-09, tree
     - port-09, routed
   * - Inputs with a hold cell at the pin
     - 525 of 529
     - 526 of 529
     - 0
     - 0
   * - Inputs with a hold cell on the path
     - 526
     - 526
     - 526
     - 525
   * - Hold delay on the path, median and worst
     - 91.5, 118.3 ps
     - 91.2, 107.5 ps
     - 93.5, 104.1 ps
     - 93.3, 98.1 ps
   * - Partition side, least, median and worst
     - 108.8, 152.3, 215.1 ps
     - 113.3, 151.9, 192.6 ps
     - 108.9, 147.6, 215.1 ps
     - 107.3, 145.7, 173.2 ps

The columns before routing use the placement estimate, the routed one
the flow's SPEF. The hold delay inside the partition is about the same as
before, since the need for it is real. What changes is where it sits: no
input now has a delay cell that the top's wire drives.

2.2 Routed figures
------------------

The table compares the routed layout with that of run port-08. Timing,
power and drop are from the sign-off runs, the rest from the flow's logs
and the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-08
     - port-09
   * - Placed cells, standard-cell area
     - 34,268, 5,422 um2
     - 34,260, 5,421 um2
   * - Detailed route violations by pass
     - 9,945, 1,157, 712, 12, 3, 3, 0
     - 10,068, 1,194, 758, 20, 0
   * - Setup at SS, func, internal
     - +30.1 ps
     - +36.8 ps (``deq_valid`` into ``slot_valid[0]``)
   * - Output budget at SS, TT, FF
     - +18.2, +64.1, +86.8 ps
     - +12.3, +58.3, +81.3 ps
   * - Hold at SS, TT, FF
     - +7.2, +6.7, +1.3 ps
     - +7.0, +9.0, +6.8 ps
   * - M6 tracks free in the abstract
     - 320 of 1,063 (30.1%)
     - 360 of 1,063 (33.9%)
   * - M6 tracks free in the routed database
     - 71.9%
     - 769 of 1,063 (72.3%)
   * - Hold buffers, share of cell area
     - 8.33%
     - 8.32% (4,441 cells)
   * - Power, workload
     - 7.36 mW
     - 7.35 mW
   * - Static drop
     - 1.44 mV (0.21%)
     - 1.44 mV (0.21%)
   * - Stage times on 6 threads
     - \-
     - placement 2.2 min, tree 1.3 min, global route 5.2 min, detailed route 32 min

The worst hold path at FF is now a cell-bus input, ``deq_bin[0]`` into
``u_tx_cells/slot_bin[0]`` at +6.8 ps, which its delay cell behind the
input buffer covers. The output budget at SS is 5.9 ps smaller than in run
port-08, on ``enq_data[424]`` from ``u_pack/read_select[13]``.

``make geometry`` passed every item on the partition::

    PASS  abstract: 360 of 1063 M6 tracks free across the partition = 33.9% (at least a third)
    PASS  routed database: 769 of 1063 M6 tracks free across the partition = 72.3% (at least a third)
    PASS  M6 kept free for the top over 36.7% of the core height (36% to 38%)

Its floorplan check of the top failed, since this build holds no top.

2.3 Sign-off
------------

The sign-off run ended::

    PASS  slack        36 of 36 items passed, 578 s
    PASS  drc          3 of 3 items passed, 1155 s
    PASS  rtl          5 of 5 items passed, 1422 s
    PASS  gatesim      18 of 18 items passed, 1427 s
    PASS  mutants      2 of 2 items passed, 1617 s
    SIGNOFF PASS cqf_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The mutants check caught 28 of 30 and 18 of 20 control mutants. Its
survivors are a receive FIFO mutant that inverts the case match of
``write_answer_seen`` and the bin check mutant that the README describes. The figures were not recorded in
``runs/signoff.csv``.

``runs/pictures/port-09-route.png`` is the flow's final picture
(``final_all``), scaled down to 800 pixels.

3. Not checked
==============

The top was not built on these views, so neither flat timing nor the
cell-bus check has seen the new inputs behind the top's wires, and the
partition side of 491 to 619 ps in run top-10 has no figure to replace it.
``make port-inputs`` times the partition alone with the SDC's BUFx4 at
each pin. The change to ``cts_repair.tcl`` also sends the top's tree
stage round again, without effect on its netlist, since the top names no
such inputs. ``make handoff`` and the scan flush were not run on this
layout.
