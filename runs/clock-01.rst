==================================================
clock-01: the top's core_clk tree as a trunk
==================================================

1. Cause and fix
================

Run top-10 built three trees from the west clock pin, one each for the
partitions, the registers and the macro gates, and the tree builder's
clock-net repair put SLVT buffers on the wires from the pin. The
partitions' tree reached their pins at 486 ps on the flow's estimate,
against 290 to 310 ps, so the balance step delayed the registers' root to
the partitions' mean sink arrival, 714 ps. Routed, this gave 913.1 ps of
insertion and 517.6 ps of unscheduled skew. Two further causes lay under
it:

- The platform's ``config.mk`` sets ``SET_RC_TCL`` after the design's
  settings are read, so ``set_rc.tcl`` was never sourced, at either
  level. Every clock wire was estimated at the platform's 51 ohm/um, not
  at M5's 19 (``make print-SET_RC_TCL`` named the platform's file).
- One buffer drove two partition pins, the far one 144 um away. On run
  top-10's tree database, at SS on the flow's estimate, the far pins had
  slow edges, and they are the four partitions whose own trees grew past
  240 ps::

      u_port0 pin (110.2 369.6) slew 238.329391 arrival 489.417664 driver wire17372/Y BUFx16f_ASAP7_75t_SL at (260.9 368.3) fanout 2
      u_port1 pin (254.4 369.6) slew 41.345226 arrival 421.491150 driver wire17372/Y BUFx16f_ASAP7_75t_SL at (260.9 368.3) fanout 2
      u_port3 pin (542.5 369.6) slew 232.896347 arrival 487.072815 driver wire17373/Y BUFx16f_ASAP7_75t_SL at (391.9 368.3) fanout 2
      u_port4 pin (110.2 70.0) slew 161.979279 arrival 508.683319 driver clkbuf_1_0_0_core_clk_partitions/Y BUFx24_ASAP7_75t_L at (226.5 71.5) fanout 2
      u_port7 pin (542.5 70.0) slew 156.635712 arrival 504.730164 driver clkbuf_1_1_0_core_clk_partitions/Y BUFx24_ASAP7_75t_L at (426.4 71.3) fanout 2

The port-skew miss has a cause of its own. ``u_dequeue/deq_valid[3]``
hangs on ``clone_1_core_clk_registers_root``, a copy of the registers'
root buffer that sits on the clock pin's net behind the clock-net repair's
buffers, ahead of the delay cells and of the whole register tree, so it
was clocked 280 ps early.

The fix replaces the three trees with a designed trunk
(``flow/scripts/clock_trunk.tcl``, specification section 11.1): an entry
buffer, one repeater and an H-tree from the centre of the partition rows
to a BUFx12f tap 3 um from each partition pin, all pre-placed and fixed,
on M6 and M7 at twice the width and spacing. Feed buffers beside the pair
nodes carry the clock to 13 register groups, found by k-means on the
registers' places, and the tree builder makes a tree below each register
tap only (``-clk_nets``, without its clock-net repair). The macros' 48
clock gates share 14 taps fed from the centre node. After the tree,
``flow/scripts/clock_taps.tcl`` adds delay cells ahead of each register
tap and each macro gate, never at the root, and sizes the register taps
for the last few picoseconds. The targets are the partitions' mean sink
arrival, from the routed partition's own tree of 212.8 ps, and 80 ps
before it for the macros.

The trunk's nets are estimated on their own layers
(``flow/scripts/clock_trunk_rc.tcl``), in the flow and in the own views
for flat timing. On the default clock wire the same trunk reaches the pins
at 428 to 430 ps, on its own layers at 298 ps. The top's config forces
``SET_RC_TCL`` to ``set_rc.tcl``. The trunk keeps its rule into global
routing (``clear_ndr.tcl``). A first build named each trunk net like its
buffer, and a SPEF reader then took the nets' inner nodes for pins of the
buffer, so buffers and nets are now named apart (``clkbuf_``,
``clknet_``).

The balance step ended with these lines, among others::

    clock_taps: clkbuf_core_clk_tap_u_port0                                  BUFx12f_ASAP7_75t_L      1 pins, SS  298.7 ps against  300.0, FF  197.8 ps
    clock_taps: partitions' mean sink arrival 511.1 ps (pins plus 212.8 ps)
    clock_taps: clkbuf_core_clk_registers_10                                 BUFx12f_ASAP7_75t_L    954 pins, SS  520.7 ps against  511.1, FF  347.1 ps
    clock_taps: 111 delay cells

2. Figures
==========

The table sets run top-10, routed, against this tree after the clock
stage. The figures after the tree are flat, with the routed partition of
run port-08 and the top's estimated wires (``make clock-tree
skew-schedule`` on the own views of ``4_cts.odb``), and from the top's
own sessions at three corners (``make top-clocks OWN_STAGE=4_cts
OWN_TOP_PARASITICS=placement``). Port skew and clock slew of run top-10
are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - top-10, routed
     - clock-01, after the tree
   * - Partition pins at SS
     - 290 to 310 ps
     - 355.7 to 445.6 ps
     - 297.7 to 298.3 ps
   * - Partition pin to sinks at SS
     - 200 to 240 ps
     - 200.9 to 265.4 ps
     - 195.9 to 229.0 ps
   * - Top's sinks against the partitions' mean
     - within 25 ps
     - -246.5 to +271.2 ps of 642.0 ps
     - -18.9 to +22.8 ps of 508.1 ps
   * - Insertion, any sink
     - at most 595 ps
     - 913.1 ps
     - 530.9 ps
   * - Unscheduled skew
     - at most 100 ps
     - 517.6 ps
     - 41.8 ps
   * - Macro clock pins at SS
     - -80 ps, within 20 ps
     - 0 of 48, -39.9 to +47.3 ps
     - 48 of 48, -86.9 to -69.2 ps
   * - Macro clock pins at FF
     - reported
     - -50.8 to +35.8 ps
     - -73.4 to -47.0 ps
   * - Port registers against the mean
     - within 55.6 ps
     - 280.4 ps at SS
     - 22.4, 25.7, 27.1 ps at SS, TT, FF
   * - Register clock slew at TT
     - at most 60 ps
     - 114.8 ps
     - 52.1 ps
   * - Hold buffers after the tree
     - under 10% of cell area
     - 5,859 cells, 3.78%
     - 646 cells, 0.41%

Setup after the tree was -692.9 ps (run top-10: -961.3 ps), on a placement
with the guides of commit ``3631e84``, so the gain is not the tree's
alone. The register groups' midpoints lie 4.1 ps before to 9.6 ps after
their target, and their spreads reach 41 ps (``registers_1``, 489.2 to
530.5 ps). The port registers are 71 at the top's ports and 4,201 at the
partitions' pins.

3. Runs
=======

The clock stage ran on the placed top of the current RTL, with the
partition's views after its tree and the routed partition's own tree::

    make -o top-synth -o port-abstract -o top-floorplan -o top-place top-cts \
      PORT_VIEWS_DIR=build/flow/cqf_port_cts \
      PORT_CLOCK_TREE=build/flow/cqf_port/cqf_port_core_clk.txt NUM_CORES=4

It took about 11 minutes, and it ran eight times while the trunk was
built. The checks below ran on the seventh, and the eighth, after the
scripts' last edits, gave the same netlist and estimated SPEF byte for
byte. The top's own views were written from
``4_cts.odb`` by ``scripts/own/write_views.tcl`` through the flow's
``run`` target, as ``make own-views`` does for the top, and the checks
then ran on them and on the routed partition of run port-08::

    make -k clock-tree skew-schedule \
      OWN_TOP_NETLIST=build/own/views/cqf_top.v \
      OWN_TOP_SPEF_slow=build/own/views/cqf_top.spef OWN_TOP_SPEF_fast=build/own/views/cqf_top.spef \
      OWN_PORT_NETLIST=build/flow/cqf_port/6_final.v \
      OWN_PORT_SPEF_slow=build/flow/cqf_port/6_final.spef OWN_PORT_SPEF_fast=build/flow/cqf_port/6_final.spef
    make top-clocks OWN_STAGE=4_cts OWN_TOP_PARASITICS=placement PORT_VIEWS=build/flow/cqf_port_cts
    openroad -python -exit scripts/own/hold_buffers.py build/own/hold_buffers cqf_top=build/flow/cqf_top/4_cts.odb

The same hold-buffer count was taken on run top-10's ``4_cts.odb``.
``make top-clocks-bad`` fails on its case with one 75 ps edge at TT and
passes on the clean one.

4. Not checked
==============

The top was not routed, so no figure above is from extracted wires, and
none is sign-off's. The trunk's delay rests on its rule holding through
routing. Under congestion the global router drops a rule net by net,
which was not tried with the 22 trunk nets. The register clock slew at TT
leaves 8 ps on an estimate that puts the leaf wires on M5, and run
top-10's slew misses were on leaf wires.

The partitions' own trees start below the window: 188.8 to 232.0 ps from
pin to sinks in the routed partition's view, 195.9 to 229.0 ps flat in
the top. The clock-tree check still fails there on all eight copies.
This is the partition's tree, which no top tree can change.

The macros' clock pins have edges of up to 171.5 ps at TT, behind the
ICGx2 gates of their wrappers, which drive 25 fF pins. Sign-off counted
12,675 clock pins in run top-10, the registers', and listed none of the
macros' either.

``set_rc.tcl`` is still not sourced at the partition, whose views after
its tree gave a tree 15 ps longer than the routed one (228.1 against
212.8 ps). The partition's flow was not changed.
