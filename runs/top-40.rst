==================================================================
 top-40: the top on the stopped-bin repair, middle register feeds
==================================================================

1. Run
======

Run top-40 builds the top on the RTL of commit ``3a04c46`` (``top_qman``
counts both an append and a walk step that fall in one cycle on a
stopped port's draining bin) with the clock trunk of commit ``42be2c7``
(three register feeds on the centre node for the groups between the
rows), from synthesis to GDS in the staged route mode, at 8 threads::

    make top-final TOP_ROUTE=staged NUM_CORES=8

The partition is run port-13's, whose build folder was copied into an
empty one. Its stages were found up to date by their stamps, so the top
was laid out on the views that sign-off reads (``make port-abstract
port-typical`` ran nothing). The partition's sign-off run was made again
on the same views and ended SIGNOFF PASS with 28 checks passed.

2. The register feeds
=====================

On run top-39 the register groups in the band between the partition
rows hung on the north-west pair feed, one star of 425 um to eight taps.
OpenSTA on the routed database of run top-39 against its estimate after
the tree (both at SS, midway between early and late) reads:

.. list-table::
   :header-rows: 1

   * - Point
     - Estimate
     - Routed
   * - Pair feeds, output
     - 318.9 to 326.7 ps
     - 360.8 to 376.0 ps
   * - Partition taps, output
     - 314.4 to 315.0 ps
     - 360.4 to 380.8 ps
   * - Register taps on the north-west feed, input
     - 383.7 to 397.3 ps
     - 469.4 to 495.3 ps
   * - Register taps on the south feeds, input
     - 347.0 to 404.7 ps
     - 406.8 to 459.8 ps

Every trunk point came 40 to 55 ps later once routed, and the taps on
the long star 60 ps more. On the estimate those groups were already 16
to 56 ps late at their smallest tap, so no size or delay could bring
them to their target. Commit ``42be2c7`` puts three further feeds on the
centre node, in the band between the rows, under the two pair columns and
at the centre, and each tap takes the nearest feed. They are two nodes
earlier than the pair feeds, and clock_taps.tcl delays their taps to the
target by delay cells (193 in this run).

After the tree every register group lands within 7.3 ps of its target of
538.0 ps at SS, where run top-39 left six of ten up to 55.9 ps late. The
centre node's three further loads make the partition pins later on the
estimate, 321.0 to 321.6 ps against PORT_PIN_PS = 300 ps (run top-39
297.1 to 297.8 ps), and the target follows them. On the staged route's
clock step the register taps' outputs read 361.4 to 442.9 ps (run top-39
393.3 to 456.0 ps) and the partition taps' 321.6 to 324.5 ps (run top-39
325.8 to 328.5 ps). Routed and extracted, the register taps' inputs are
reached at 347.2 to 454.7 ps, and the longest feed star is now the
centre node's own net (567 um half-perimeter, six loads).

3. Figures
==========

The table compares the run with run top-36 (the figures stated before
the repairs of commit ``b044797``) and run top-39. Timing after routing is
the ECO stage's extracted reading, which repairs nothing (ECO_ROUNDS = 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-36
     - top-39
     - top-40
   * - Setup at SS, placed (ideal clocks)
     - \-
     - -128.5 ps
     - -258.9 ps
   * - Setup at SS after the tree
     - -195.1 ps
     - -230.5 ps
     - -185.2 ps
   * - Clock step, nets, overflow
     - 999, none
     - 1,031, none, no rule dropped
     - 1,080, none, one rule dropped (GRT-0273 on the north-west pair feed)
   * - Signal nets, overflow after three extra iterations
     - 3,155 tracks
     - 5,127 tracks
     - 4,913 tracks (M6 2,176, M4 2,117, M2 299)
   * - Timing at global route, SS
     - setup -352.1 ps, hold +1.3 ps
     - setup -277.4 ps, hold -7.1 ps
     - setup -178.2 ps, hold -4.6 ps
   * - Detailed-route violations after iterations 1 and 2
     - 49,433, 9,343
     - 54,154, 10,904
     - 55,814, 10,778
   * - Extracted setup, SS and FF
     - -367.0 ps, +29.8 ps
     - -448.8 ps, -39.8 ps
     - -281.3 ps on 2,832 endpoints, +132.6 ps
   * - Extracted hold, SS and FF
     - -58.1 ps, -84.6 ps
     - -59.5 ps, -60.1 ps
     - -13.2 ps on 19 endpoints, -10.2 ps on 27
   * - Slew violations (ECO stage)
     - 1,224
     - 1,162
     - 1,497

The placed top starts worse than run top-39's, on a path from the
enqueue's ``e2_port`` register through four wire repeaters into the
chip enable of buffer bank 3, and ends better after the tree. The tree,
not the logic, made the difference.

``runs/pictures/top-40-route.png`` is the flow's final picture, scaled
down to 800 pixels and 64 colours with ImageMagick. The router's
violations lie in the spine's west end and in two bands across its
centre, as in runs top-36 to top-39.

4. The worst paths
==================

The worst setup path at SS now runs from the link RAM's walk count
register of bank 0 through the walk select into the read gate of link
RAM bank 7. The launch register is clocked at 579.7 ps, behind a register
group tree 210 ps deep below its tap, and the capturing clock gate at
315.9 ps (capture edge less the period), 263.8 ps ahead of it where the
schedule plans 80 ps::

      6   96.41   67.69   79.18  168.30 ^ clkbuf_core_clk_trunk_center/Y (BUFx24_ASAP7_75t_SL)
      2   25.15   23.21   47.66  215.96 ^ clkbuf_core_clk_feed_registers_middle_centre/Y (BUFx24_ASAP7_75t_L)
      1   13.06   21.21   22.54  369.61 ^ clkbuf_core_clk_registers_0/Y (BUFx12f_ASAP7_75t_L)
     20   70.34   62.46   97.73  508.82 ^ clkbuf_3_1__f_clknet_core_clk_registers_0/Y (BUFx24_ASAP7_75t_L)
                 21.69    0.82  579.71 ^ u_linkram/g_bank[0].count[0]$_SDFF_PN0_/CLK (SDFHx2_ASAP7_75t_SL)
                 47.15    4.36 1649.82 v u_linkram/g_bank[7].u_rf/u_read_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
                                -281.32   slack (VIOLATED)

The register taps now come on time, and the loss sits in the macros'
side: 26 of the 48 scheduled macro pins are more than 20 ps off plan
(section 11.2 of the specification), the free lists and link RAMs of
banks 2, 3, 6 and 7 early by up to 51 ps. The worst hold misses are a
scan hop into ``u_buffer/write_select_q`` at SS and TT and the ring input
into the top's ring node at FF, each under 14 ps.

5. Sign-off
===========

``signoff run signoff/cqf_top.toml --record --out build/signoff/cqf_top``
(signoff 1.6d) ran the top's whole sign-off run on the layout, with run
port-13's partition views, in 92 minutes, and wrote 14 figures to
``runs/signoff.csv``. It ended::

    SIGNOFF FAIL cqf_top (not signed off): 21 passed; failed: macros; open: rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run top-40
     - Run top-39
   * - slack
     - open, 34 of 42: setup -281.3 ps at SS on 2,832 of 37,651
       endpoints, -9.6 ps at TT on 1, FF met; hold -13.2, -11.0 and
       -10.5 ps at SS, TT and FF (scan hops, and the ring input at FF)
     - open, 33 of 42: setup -448.8 ps at SS; hold -54.0 ps at FF
   * - electrical
     - open, 0 of 13: slew over 0.32 ns on 1,493 pins at SS, 196 at TT
       and 129 at FF; capacitance on 1 to 2 pins
     - open, 4 of 13: slew on 1,158 pins at SS
   * - clocks
     - open, 14 of 16: port skew met (15.4 ps at SS); clock slew at TT
       66.5 ps on 2 pins
     - open, 11 of 16: port skew 69.8 ps at FF
   * - rtl
     - open, 4 of 6: 2,051 registers and 584 macro inputs not proved;
       pending row cqf_top:rtl, a ``tool:`` row
     - failed, 4 of 6
   * - macros
     - failed, 19 of 20: nothing fails under the pending row
       cqf_top:macros, which is removed, since the top is now laid out
       on the views that sign-off reads
     - failed, 18 of 19
   * - drc (546 of 2,728 windows)
     - open, 3 of 21
     - open, 3 of 22
   * - lvs
     - open, 6 of 7: 805 shorts
     - open, 6 of 7: 769 shorts
   * - routing
     - open, 4 of 42: 1,540 shorts (781 on M2, 443 on M3, 345 on M4),
       end-of-line keep-out (2,965 on M2)
     - open, 4 of 40: 1,489 shorts

The other checks pass, among them bench (32 of 32, with runs
``stop_append_move`` and ``stop_append_same``), coverage (97.8% of lines
and 96.6% of branches by the design's own bench), mutants (26 of 30, and
17 of 20 control mutants), gate-level simulation, equiv, crossings,
power (208.8 mW), the grid and ir (1.29%, 9.00 mV). The rtl check was
also run again alone on run top-39's final database, and failed there as
before.

6. Own checks
=============

``make -k flat-timing cell-bus clock-tree port-clocks port-inputs
skew-schedule top-clocks hold-buffers slvt-share geometry scan-flush
TOP_ROUTE=staged`` ran the own checks on the final databases of runs
port-13 and top-40, beside the sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat-timing
     - fails, 5 of 24 items: setup -281.3 ps at slow on 2,832
       endpoints; hold -18.7 ps at slow on 22 and -26.4 ps at fast on 91
       (``ring_in_data`` into ``u_ring/u_node/words``); shift hold -18.7
       and -26.4 ps
   * - clock-tree
     - fails, 9 of 21 items: partition pins 335.5 to 339.6 ps, the top's
       13,002 unscheduled sinks -57.1 to +37.2 ps from the partitions'
       mean of 551.2 ps; insertion 588.4 ps, unscheduled skew 94.3 ps and
       every partition's pin to sinks pass
   * - skew-schedule
     - fails: 22 of 48 macro clock pins within 20 ps of plan at SS
       (specification section 11.2 regenerated from it)
   * - cell-bus
     - fails, 1 of 80 sides: the top side of ``u_port2``'s enqueue at
       734.1 ps against 722.1 ps
   * - top-clocks
     - fails, 1 of 23: clock slew at TT 66.5 ps on two pins; the top's
       port registers within 13.3 ps of their mean at SS
   * - port-clocks, port-inputs, hold-buffers, slvt-share, geometry,
       scan-flush
     - pass (hold buffers 1.04% of the top's cell area; SLVT 18.5% of the
       top's cells and 15.2% of the whole design's; the top's chains
       6,500, 6,500 and 142 flops)

``make handoff TOP_ROUTE=staged`` then wrote the hand-off views of both
levels from these databases, and ``make handoff-check`` passed 63 of 63
items.

7. Not checked
==============

No ECO was tried on the routed top, so the slew, the small hold misses
and the router's violations are as detailed routing left them. The
macros' early clocks in the routed layout were read on the worst path
and in the skew schedule, not traced net by net. The centre node's added
load, which moved the partition pins 21 ps later, was not compensated.
``make signoff`` from a clean checkout was not run on this layout. The
top is not signed off.

8. Time
=======

``make top-place`` and ``make top-final`` took 59 minutes from synthesis
to the tree, the staged global route 14 minutes, detailed routing 84
minutes (34.5 GB at most) and the final stage 16 minutes, at 8 threads,
beside the partition's sign-off run and a CI run. The top's sign-off
run took 92 minutes.
