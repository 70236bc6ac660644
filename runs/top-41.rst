=====================================================================
 top-41: lower placement density, macro gates balanced on the clock
 routes, slew repaired with a margin
=====================================================================

1. Run
======

Run top-41 lays out the top on the RTL of commit ``3a04c46`` with the
clock trunk of commit ``42be2c7``, as run top-40 did, with the flow
changes of commits ``d3344eb``, ``fca21d8``, ``875949c`` and ``66fee60``, from synthesis
to GDS in the staged route mode, on the partition's views after its tree
(``build/flow/cqf_port_cts``, written by ``make port-cts-views``)::

    make -o port-abstract top-synth PORT_VIEWS_DIR=build/flow/cqf_port_cts NUM_CORES=8
    # two placements of that netlist, each in a build folder of its own:
    make -o port-abstract -o top-synth top-place top-congestion FLOW_BUILD=... \
      PORT_VIEWS_DIR=build/flow/cqf_port_cts PLACE_DENSITY=0.55 (or 0.48) NUM_CORES=4
    # the 0.48 folder moved to build/flow/cqf_top, then
    make -o port-abstract top-final TOP_ROUTE=staged PORT_VIEWS_DIR=build/flow/cqf_port_cts NUM_CORES=8
    # stopped once the tree's stage was written, and from the route stage on
    make -o port-abstract top-final TOP_ROUTE=staged PORT_VIEWS_DIR=build/flow/cqf_port_cts NUM_CORES=12

The partition was rebuilt from an empty build folder at 8 threads (``make
port-cts-views``, then ``make port-abstract port-typical`` at 6 threads).
It repeats run port-13: the same detailed-route counts by pass (10,721,
1,158, 674, 26, 0), and its sign-off run (``signoff run
signoff/cqf_port.toml``) ended SIGNOFF PASS with 28 checks passed and the
figures of run port-13 (setup +18.6 ps on the outputs, hold +1.1 ps).

The top was synthesized, placed and built on the partition's views after
its tree (``make port-cts-views``), so that it could start while the
partition routed, with the routed partition's own clock figure (216.7 ps,
``PORT_CLOCK_TREE``); sign-off and the own checks read the routed
partition, and the GDS merged the routed partition's GDS through a link
in that folder. A build from a clean checkout lays the top out on the
routed views at 8 threads, so it can differ from this run from placement
on. The route stage ran at 12 threads.

2. Changes
==========

Each change acts where run top-40's figures were traced.

Placement density (``PLACE_DENSITY`` 0.55 to 0.48, the top's flow
settings, Placement). The function repairs since run top-36 added 8.6%
of standard-cell area (16,528 to 17,943 um2), most of it in the spine,
where the router's violations and the overflow lie. The same netlist was
placed twice, at 0.55 and at 0.48, each at 4 threads, and judged at
placement by the global route without extra iterations (``make
top-congestion``) and by the cell area in 20 um bins against the rows'
area:

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.55
     - 0.48
   * - Placed setup at SS, ideal clocks
     - -332.9 ps on 890 endpoints (TNS -43.5 ns)
     - -329.3 ps on 1,341 endpoints (TNS -92.1 ns)
   * - Global-route overflow, no extra iterations
     - 35,931 (M4 18,551, M6 7,673, M2 5,921)
     - 34,516 (M4 16,865, M6 6,586, M2 7,137)
   * - 20 um bins over 0.55 of their rows' area
     - 29
     - 13

Of the overflow's tiles at placement, about 70% carry nets of
``u_buffer`` (the merged write bus and the read columns) and lie in
x = 200 to 360 um, y = 120 to 240 um: the spine's centre and the south
bank row below it. The run went on from the placement at 0.48.

The macros' clock gates on the clock routes (``staged_route.tcl``,
balance step). clock_taps.tcl brings each macro's clock gate to its
target on the placement's estimate; once routed, run top-40 had 26 of
the 48 macro clock pins more than 20 ps off plan. The staged route now
routes the clock nets first, measures the partitions' mean sink arrival
and each macro gate on those routes, and adds or takes out delay cells
ahead of each gate with clock_taps.tcl's own balance; only the delay
cells are legalized.

Slew and capacitance with a margin (``staged_route.tcl``, repair step,
``STAGED_ROUTE_SLEW_MARGIN`` and ``STAGED_ROUTE_CAP_MARGIN`` = 20). The
top's only slew repair was the resize step's, on the placement's
estimate and without a margin, and its ECO stage repairs nothing
(ECO_ROUNDS = 0). The repair step repairs the database after the balance
with 20% margins on the placement's estimate: it found 365 slew and 9
capacitance violations within the margins (125 and 1 over the limits),
inserted 630 buffers on 304 nets and resized 74 cells, and left 30 slew
violations on that estimate. The clock and signal steps then route the
repaired netlist.

Three first starts of the route stage did not get through: the router's
incremental mode (``global_route -end_incremental``) and repair_design on
the global routes of the signal nets alone both ended in a segmentation
fault in OpenROAD's ``GlobalRouter::addDirtyNet``; with every net routed,
repair_design on the global routes updated the routes after each buffer
and had reached 64,000 of 120,168 nets after 23 minutes, and was stopped
for time. The steps were rearranged (commits ``fca21d8``, ``875949c`` and
``66fee60``) so that a step that changes the netlist writes a database and
the next step routes it again whole, and the repair reads the placement's
estimate. On the first signal route of the balanced database, before any
repair, the signal nets left 5,564 tracks of overflow after three extra
iterations (M4 2,537, M6 2,358, M2 354); 3,496 of it lay on nets of
``u_buffer``, and most of it in x = 240 to 320 um, y = 120 to 240 um.

3. Figures
==========

The table compares the run with run top-36 (the figures stated before
the repairs of commit ``b044797``) and run top-40. Timing after routing
is the ECO stage's extracted reading, which repairs nothing
(ECO_ROUNDS = 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-36
     - top-40
     - top-41
   * - Placed setup at SS, ideal clocks
     - -131.3 ps
     - -258.9 ps
     - -329.3 ps (``u_bufmgr/pair_first_q``)
   * - Setup at SS after the tree, hold
     - -195.1 ps, +10.0 ps
     - -185.2 ps
     - -251.8 ps, +10.0 ps
   * - Macro clock gates on the clock routes
     - \-
     - \-
     - 48 within -2.8 to +16.2 ps of target, after 51 delay cells (net)
   * - Clock step, nets, overflow
     - 999, none
     - 1,080, none, one rule dropped (GRT-0273)
     - 1,203, none, no rule dropped
   * - Signal nets, overflow after three extra iterations
     - 3,155 tracks
     - 4,913 tracks (M6 2,176, M4 2,117, M2 299)
     - 5,327 tracks (M4 2,384, M6 2,297, M2 356)
   * - Timing at global route, SS
     - setup -352.1 ps, hold +1.3 ps
     - setup -178.2 ps, hold -4.6 ps
     - setup -254.7 ps, hold -6.6 ps; 41 slew violations
   * - Detailed-route violations after iterations 1 and 2
     - 49,433, 9,343
     - 55,814, 10,778
     - 52,567, 9,742
   * - Extracted setup, SS and FF
     - -367.0 ps, +29.8 ps
     - -281.3 ps on 2,832 endpoints, +132.6 ps
     - -349.3 ps on 3,029 endpoints (TNS -269.3 ns), -30.7 ps on 19
   * - Extracted hold, SS and FF
     - -58.1 ps, -84.6 ps
     - -13.2 ps on 19 endpoints, -10.2 ps on 27
     - -27.1 ps on 14 endpoints, -32.8 ps on 239
   * - Slew, capacitance violations (ECO stage)
     - 1,224, 0
     - 1,497, 2
     - 210, 0

Of the router's 9,742 leftover markers (``reports/5_route_drc.rpt``),
2,936 are M2 end-of-line keep-out, 1,164 M3 spacing and 1,370 shorts (670
on M2, 324 on M3, 251 on M4, 69 on M6); by 40 um bin they lie most in
x = 80 to 320 um, y = 160 to 280 um, the spine's west end and centre, as
in runs top-36 to top-40.

The slew repair acted where it was aimed: 210 slew violations at SS
after extraction, against 1,497 on run top-40 and 1,224 on run top-36,
and no capacitance violation. The detailed router left fewer violations
than on run top-40 but more than on run top-36. The signal nets'
overflow, setup and hold are worse than on run top-40: the placement
started 70 ps worse in setup (-329.3 against -258.9 ps) and the tree
66.6 ps worse (-251.8 against -185.2 ps), on the partition's views after
its tree, and no run separates the part of that which the views, the
lower density or the repair's 630 buffers take. The 0.48 placement's
overflow at placement was lower than the 0.55 placement's on the same
views, the only like-for-like comparison made.

4. Sign-off
===========

``signoff run signoff/cqf_top.toml --only slack,electrical,clocks,lvs
--out build/signoff/top41-only`` (signoff 1.6d) was started on the final
database beside the whole run and the own checks. It reported slack and
electrical after about 18 minutes and was then ended by the kernel for
lack of memory (a 20 GB process), before it reported clocks and lvs:

.. list-table::
   :header-rows: 1

   * - Check
     - Run top-41
     - Run top-40
   * - slack
     - open, 33 of 42: setup -349.3 ps at SS on 3,029 of 37,651
       endpoints (TNS -269.3 ns), ``u_linkram/g_bank[0].count[2]`` into
       the read gate of link RAM bank 7; -121.9 ps at TT on 137 and
       -30.7 ps at FF on 19 (``core_rst_top_q`` into
       ``u_bufmgr/g_bank[0].push_ptr[5]``); hold -27.1 ps at SS on 12
       and -21.7 ps at TT on 17 (scan hops into
       ``u_buffer/write_select_q``), -32.8 ps at FF on 220
       (``u_buffer/read_here[1]`` into the address of a bank 1 macro)
     - open, 34 of 42: setup -281.3 ps at SS, -9.6 ps at TT, FF met;
       hold -13.2, -11.0 and -10.5 ps at SS, TT and FF
   * - electrical
     - open, 6 of 13: slew over 0.32 ns on 182 pins at SS, 73 at TT and
       69 at FF (worst ``clkbuf_core_clk_macros_3/A``, 0.524 ns);
       capacitance passes at every corner; 1,176 ports unbuffered
     - open, 0 of 13: slew on 1,493 pins at SS, 196 at TT, 129 at FF;
       capacitance on 1 to 2 pins

The worst slew is now on the clock trunk: the inputs of the macro taps
``clkbuf_core_clk_macros_2`` and ``_3`` on their feed net, which the
repair does not touch, as it leaves clock nets alone.

The whole run, ``signoff run signoff/cqf_top.toml --record --out
build/signoff/cqf_top``, was started at the same time and had not ended
when this record was written; it wrote no record. Of the checks it had
reported by then, rtl passed 6 of 6 items on this final netlist (it
failed 4 of 6 on runs top-39 and top-40, and its ``tool:`` row
cqf_top:rtl is removed), and lock, size, design, bench (32 of 32),
structure, equiv, coverage, crossings, gatesim, placement, grid, mutants,
parasitics, corners and power passed; electrical and slack read as
above; macros failed 18 of 19 items, since the top was laid out on the
partition's LEF written after its tree, whose threshold-implant
obstructions (LVTN, LVTP, SLVTN, SLVTP) differ from the routed
partition's. Its routing, drc, lvs, clocks and ir checks had not
reported.

5. Own checks
=============

``make -k flat-timing cell-bus clock-tree port-clocks port-inputs
skew-schedule top-clocks hold-buffers slvt-share geometry scan-flush
TOP_ROUTE=staged`` ran on the final databases of the rebuilt partition
and of run top-41, beside the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat-timing
     - fails, 6 of 24 items: setup -349.3 ps at slow on 3,029 endpoints
       and -30.7 ps at fast on 19; hold -27.1 ps at slow on 12 and
       -32.8 ps at fast on 361 (``u_buffer/g_bank[1].g_half[1].u_sram``'s
       address); shift hold -6.9 and -20.7 ps (``u_ring/u_node/words``)
   * - clock-tree
     - fails, 10 of 21 items: partition pins 339.7 to 357.7 ps, the top's
       13,002 unscheduled sinks -41.7 to +41.9 ps from the partitions'
       mean of 562.6 ps, insertion 604.5 ps; unscheduled skew 83.6 ps and
       every partition's pin to sinks pass
   * - skew-schedule
     - fails: 23 of 48 macro clock pins within 20 ps of plan at SS
       (specification section 11.2 regenerated from it)
   * - cell-bus
     - fails, 1 of 80 sides: the top side of ``u_port3``'s enqueue at
       725.4 ps against 722.1 ps
   * - port-clocks, port-inputs
     - pass
   * - top-clocks
     - fails, 1 of 23 items: clock slew at TT 123.7 ps on 3 pins
       (``u_dequeue/deq_valid[6]``); the top's port registers within
       20.5 ps of their mean at SS and the registers at the partitions'
       pins within 50.2 ps (at most 55.6)
   * - hold-buffers, slvt-share, geometry
     - pass (hold buffers 0.97% of the top's cell area; SLVT 18.4% of the
       top's cells and 15.2% of the whole design's)
   * - scan-flush
     - the partition's four chains flush (6,933, 675, 109 and 142 flops); the
       top's flush was still running when this record was written and is
       not reported

The macros' balance on the global routes did not carry through to the
extracted layout. On the clock step's routes every one of the 48 gates
lay within -2.8 to +16.2 ps of its target; extracted, the buffer macros
of banks 0 to 3 came 46 to 61 ps later than plan, and the partition
pins read 339.7 to 357.7 ps, where the partition taps' outputs read
328.2 to 330.7 ps on the clock step's routes. The global routes'
estimate of the clock nets was not close enough to serve as the
target's reading. The
nets from those macros' gates to their clock pins were not traced.

6. Not checked
==============

The top's whole sign-off run did not end within the session, so routing,
drc, lvs, clocks and ir were not judged on this layout, and no figure was
recorded in ``runs/signoff.csv``. No ECO was run on the routed top. The
share of the worse setup, hold and overflow that the partition's views
after its tree, the lower density and the repair's buffers each take was
not measured: each would need a layout of its own. ``make signoff`` from a
clean checkout was not run; it lays the top out on the routed
partition's views. The hand-off views were not written again. The top is
not signed off.

7. Time
=======

The partition took 85 minutes from synthesis to its views (8 threads to
its tree, 6 after) and its sign-off run 14 minutes. The top's synthesis
took 4 minutes, each trial placement about 30 minutes at 4 threads, the
tree 36 minutes at 8 threads, the staged global route's five steps about
26 minutes at 12 threads (after three first starts that did not get
through), detailed routing 88 minutes at 12 threads (37.2 GB at most),
and the ECO and final stages 26 minutes.
