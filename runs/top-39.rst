==============================================================
 top-39: the top on the stop and budget repairs, ring trunk
==============================================================

1. Run
======

Run top-39 builds the top on the repairs of commit ``b044797``
(``top_qman`` carries at a restart only the cells that the old draining
bin held at the stop, and keeps the frames appended during the stop in
their bin) with the ring clock's trunk of commit ``d385686`` (record
top-38), from synthesis to GDS in the staged route mode::

    make -o port-abstract top-final TOP_ROUTE=staged NUM_CORES=8 \
      PORT_VIEWS_DIR=<copy of run port-12's views> PORT_CLOCK_TREE=<its cqf_port_core_clk.txt>

The top was laid out on run port-12's partition views, copied aside, so
that it could start while run port-13 built the partition. The two
partitions have the same outline and pins, and their timing views differ
by the classify repair. Sign-off, the own checks and the flat timing read
run port-13's views and database. A build from a clean checkout lays the
top out on run port-13's views, so it can differ from this run in
placement and routing.

The partition's LEF views of the two runs differ only in the threshold
implant shapes of their obstructions; the routing obstructions are the
same. The GDS step first failed, since the copy held no partition GDS,
and was run again alone in the final stage's wrapper with run port-13's
GDS, which is the one merged into the top.

2. Figures
==========

The table compares the run with runs top-36 (the figures stated before
the repairs), top-37 and top-38. Timing after routing is the ECO stage's
extracted reading, which repairs nothing (ECO_ROUNDS = 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-36
     - top-37
     - top-38
     - top-39
   * - Setup at SS after the tree
     - -195.1 ps
     - -245.6 ps
     - \-
     - -230.5 ps
   * - Clock step, nets, overflow
     - 999, none
     - 1,009, none, one rule dropped (GRT-0273)
     - 1,004, none, one rule dropped (GRT-0273)
     - 1,031, none, no rule dropped
   * - Signal nets, overflow after three extra iterations
     - 3,155 tracks
     - 4,422 tracks
     - 4,559 tracks
     - 5,127 tracks (M4 2,318, M6 2,188, M2 320)
   * - Timing at global route, SS
     - setup -352.1 ps, hold +1.3 ps
     - setup -235.8 ps, hold -208.8 ps
     - setup -256.1 ps, hold -1.8 ps
     - setup -277.4 ps, hold -7.1 ps
   * - Detailed-route violations after iterations 1 and 2
     - 49,433, 9,343
     - 51,251, 9,954
     - 50,932, 9,422
     - 54,154, 10,904
   * - Extracted setup, SS and FF
     - -367.0 ps, +29.8 ps
     - -393.1 ps, -37.0 ps
     - -410.1 ps, -153.7 ps
     - -448.8 ps on 2,586 endpoints, -39.8 ps on 10
   * - Extracted hold, SS and FF
     - -58.1 ps, -84.6 ps
     - -200.1 ps, -115.1 ps
     - -35.3 ps, -58.5 ps
     - -59.5 ps on 51 endpoints, -60.1 ps on 373
   * - Slew violations (ECO stage)
     - 1,224
     - 1,815
     - 1,809
     - 1,162

After routing the ring clock reaches the eight partition pins at 415.0 to
434.2 ps and the top's ring registers' tap at 405.9 ps (OpenSTA on the
routed database with the ECO stage's extraction).

``runs/pictures/top-39-route.png`` is the flow's final picture, scaled
down to 800 pixels and 64 colours with ImageMagick. The router's
violations lie in the spine's west end and in two bands across its
centre, as in runs top-36 to top-38.

3. The setup loss
=================

The worst setup path at SS runs from the link RAM's read address
register into the read address of link RAM bank 3. Its launch register
is clocked at 689.0 ps, the capturing macro at 433.1 ps::

      8   85.34   19.96   35.10  363.49 ^ clkbuf_core_clk_feed_registers_north_west/Y (BUFx24_ASAP7_75t_L)
      1    4.83   27.55  179.94  543.43 ^ clkbuf_core_clk_registers_7/Y (BUFx6f_ASAP7_75t_L)
                  20.32    1.05  689.00 ^ u_linkram/read_addr_q[8]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
                  19.59    3.96 1932.34 v u_linkram/g_bank[3].u_rf/u_macro/raddr_in[5] (fakeregfile_128x64)
                                -448.84   slack (VIOLATED)

The skew schedule plans the macros 80 ps ahead of the registers; here
the path loses 256 ps to the clock. The register tap
``clkbuf_core_clk_registers_7`` takes 179.9 ps for its own stage, a
BUFx6f driving the routed wire from its feed node to the tap's group,
and the taps ``clkbuf_core_clk_registers_0`` to ``_3`` are reached at
440.8 to 547.2 ps. Run top-38's worst path had the same shape, with 161.2 ps in
``clkbuf_core_clk_registers_0``. The setup loss against run top-36 is
therefore mostly in the routed wires of the register taps, which the
tree's estimate does not see, and not in the logic. The data path, 1,243
ps, crosses the spine through the link RAM's read multiplexer and the
dequeue's walk select in 24 stages, 15 of them buffers.

4. Sign-off
===========

``signoff run signoff/cqf_top.toml --out build/signoff/cqf_top`` (signoff
1.6d, the command of ``make signoff-top``) ran the top's whole sign-off
run on the layout, with run port-13's partition views. It took 102
minutes and ended::

    SIGNOFF FAIL cqf_top (not signed off): 21 passed; failed: rtl, macros, record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Run top-39
     - Run top-37
   * - slack
     - open, 33 of 42: setup -448.8 ps at SS on 2,586 of 37,651
       endpoints, -179.1 ps at TT on 51, -39.8 ps at FF on 10; hold
       -36.8, -46.3 and -54.0 ps at SS, TT and FF, all scan hops; output
       hold passes
     - open, 27 of 42: setup -393.1 ps at SS; hold -115.2 ps at FF on
       the ring; output hold -198.6 ps at SS
   * - electrical
     - open, 4 of 13: slew over 0.32 ns on 1,158 pins at SS, 73 at TT,
       29 at FF; capacitance on 1 pin at FF; 1,185 unbuffered ports
     - open, 0 of 13: slew on 1,804 pins at SS
   * - clocks
     - open, 11 of 16: port skew 59.2, 65.5 and 69.8 ps at SS, TT and FF
       against 55.55 ps (``u_dequeue/deq_valid[4]``); clock slew at TT
       150.5 ps on ``u_buffer/read_data[1550]``
     - open, 13 of 16: port skew 81.5 ps at SS
   * - rtl
     - failed, 4 of 6: 2,055 registers and 584 macro inputs not proved,
       on the synthesized netlist too (2,056 registers); pending row
       cqf_top:rtl, a ``tool:`` row
     - pass, 6 of 6
   * - macros
     - failed, 18 of 19: the partition LEF of the layout is run port-12's
     - pass
   * - drc (546 of 2,728 windows)
     - open, 3 of 22
     - open, 3 of 21
   * - lvs
     - open, 6 of 7: 769 shorts
     - open, 6 of 7: 643 shorts
   * - routing
     - open, 4 of 40: 1,489 shorts (761 on M2, 416 on M3, 328 on M4), end-of-line keep-out (3,054 on M2)
     - open, 4 of 38: 1,262 shorts

The other checks pass, among them bench, coverage, mutants, gate-level
simulation, equiv, crossings, power, the grid and ir (1.40% on VDD, 1.20% on VSS).
``signoff run signoff/cqf_top.toml --only slack --record`` wrote the
moved slack figures into ``runs/signoff.csv`` (setup -448.8 ps, hold
-54.0 ps). The record check fails on three other figures that moved with
the RTL, which were not recorded again: 86,282 synthesized cells against
81,794, 17,841 um2 of cells against 17,226 and 208.6 mW against 203.9.

On the rtl check: run on the synthesized database of this run
(``-D top_db=build/flow/cqf_top/1_synth.odb``) it fails the same way,
while run on run top-37's synthesized database from a checkout of the
RTL before commit ``b044797`` it passes 6 of 6 (4 minutes each). The
registers that it leaves without a partner (``u_dequeue.round_robin``,
``advance_port``, ``u_buffer.read_here``, ``u_bufmgr.g_bank[*].fill_word``)
are in modules that the commit did not change, and the netlist names
the ``u_buffer.read_here`` registers as run top-37's netlist does.

5. Own checks
=============

``make -k flat-timing cell-bus clock-tree port-clocks port-inputs
skew-schedule top-clocks hold-buffers slvt-share geometry scan-flush
TOP_ROUTE=staged`` ran the own checks on the final databases of runs
port-13 and top-39, beside the sign-off run, in 48 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat-timing
     - fails, 6 of 24 items: setup -448.8 ps at slow on 2,586
       endpoints, -39.8 ps at fast on 10; hold -57.6 ps at slow on 342
       and -101.0 ps at fast on 1,119 (``u_timer/time_q``); shift hold
       -50.4 and -93.8 ps
   * - clock-tree
     - fails, 11 of 21 items: partition pins 340.2 to 359.8 ps, the top's
       13,002 unscheduled sinks -31.2 to +114.9 ps from the partitions'
       mean of 563.3 ps, insertion 678.1 ps, unscheduled skew 146.1 ps;
       every partition's pin to sinks 200.3 to 229.0 ps passes
   * - skew-schedule
     - fails: 31 of 48 macro clock pins within 20 ps of plan at SS
       (specification section 11.2 regenerated from it)
   * - top-clocks
     - fails, 7 of 23: the top's port registers within 59.2 ps of their
       mean at SS, the registers at the partitions' pins within 89.4 ps;
       clock slew at TT 150.5 ps on one pin
   * - scan-flush
     - passes on both levels: the top's chains 6,500, 6,500 and 142 flops, the partition's 6,933, 675, 109 and 142; a first run failed 108 read registers whose scan enable passes 64 repeaters, the walk's old depth bound, which the check no longer has
   * - cell-bus, port-clocks, port-inputs, hold-buffers, slvt-share,
       geometry
     - pass (40 cell-bus paths within both budgets; the partition side
       of the cell-bus inputs 121.0 to 185.2 ps; hold buffers 1.06% of
       the top's cell area; SLVT 16.8% of the top's cells and 14.7% of
       the whole design's; channels 8.1, 7.9 and 8.1 um)

6. Not checked
==============

No ECO was tried on the routed top. The register taps' routed wires
were read on the worst path only, not for every tap. ``make signoff``
from a clean checkout was not run on this layout, so the top has not
been laid out on run port-13's views. The hand-off views were not
written. The top is not signed off.

7. Time
=======

``make top-cts`` took 54 minutes from synthesis to the tree, the staged
global route 19 minutes and detailed routing 107 minutes (33.5 GB at
most), beside the partition's flow and sign-off. The sign-off run took
102 minutes.
