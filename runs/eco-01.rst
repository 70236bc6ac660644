==================================================
eco-01: an ECO stage on the routed partition
==================================================

1. Stage
========

The ECO repairs the last timing and load violations of a routed level
without routing it again from scratch. It runs as the make stage
``port-eco`` (``top-eco`` at the top) between routing and finishing, so
``make signoff`` repeats it, and its script is ``flow/scripts/eco.tcl``.

ORFS finishes from ``5_route.odb``, which its routing step copies from the
router's ``5_3_fillcell.odb``. The ECO reads ``5_3_fillcell.odb`` and
writes ``5_4_eco.odb``, and the stage copies that over ``5_route.odb``.
The router's result keeps its own name, so a rerun of the ECO starts from
it and never from the ECO's own output, and the finishing step needs no
change.

The stage reads the committed SDC again on the built tree, as sign-off
does, and parasitics extracted by the flow's OpenRCX rules. ASAP7 has one
set of rules, so one extraction is read into the slow and the fast corner.
Extraction runs in a session of its own (``flow/scripts/eco_extract.tcl``)
on a written copy of the database, because ``extract_parasitics`` rewrites
the wires that it reads. When every endpoint meets both margins at both
corners and no slew, capacitance or fanout limit fails, the stage says
``nothing to fix`` and copies the database byte for byte.

Otherwise it works in rounds. A round removes the fillers, repairs setup
by resizing, threshold-voltage swaps and pin swaps, and repairs hold with
buffers while keeping setup from going negative. Cells that the repair did
not touch are locked around ``detailed_placement``, so only new and
resized cells move. Each net whose pins changed, moved or were resized
loses its wires. The nets are routed again by ``global_route
-end_incremental`` and ``detailed_route``, followed by antenna repair, the
fillers and ``global_connect``. The round is then timed on a new
extraction.

The stage stops with an error when:

- the detailed router ends with any violation, or a net is left unrouted;
- antennas remain after repair;
- a round changes nothing while violations remain;
- a round lowers neither the shortfall (the amount by which endpoints
  miss the margins, summed over both corners) nor the count of electrical
  violations;
- violations remain after the last round.

The router's ``DRT-1231`` on a net that the ECO did not touch is handled
by destroying that net's wires too and routing again, three times at most.

The settings are in the ECO section of each level's ``config.mk``, as the
table gives them.

.. list-table::
   :header-rows: 1

   * - Setting
     - cqf_port
     - cqf_top
     - Meaning
   * - ``ECO_SETUP_MARGIN``
     - 5
     - 0
     - setup slack to reach at every corner, ps
   * - ``ECO_HOLD_MARGIN``
     - 0
     - 0
     - hold slack to reach at every corner, ps
   * - ``ECO_ROUNDS``
     - 3
     - 0
     - rounds at most; 0 reports and passes the database on

The ECO is to repair only what sign-off would fail, and the earlier
repairs keep their own margins. The partition's setup margin of 5 ps
covers the stage's timing, which read setup 4.1 ps more hopeful than
sign-off on the same layout (section 3). The top passes its database on,
since it misses setup by 1,446.5 ps on 7,288 endpoints and its router
leaves 68,652 violations (run top-10).

2. Runs on the partition
========================

The stage was run on copies of the routed database of run port-08
(``5_3_fillcell.odb`` and ``5_route.sdc``), on 4 threads. The table lists
the runs. The three cases of ``tests/cases`` run through ``mk/eco.mk`` on
a copy each, and the plain run is the stage itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Margins, setup and hold
     - Result
     - Time
   * - plain
     - ``make -o port-route port-eco``
     - 0 ps, 0 ps
     - nothing to fix, passed through
     - 57 s
   * - tight
     - ``make eco-tight``
     - 25 ps, 5 ps
     - clean after two rounds
     - 39.6 min
   * - router cut short
     - ``make eco-bad-route``
     - 40 ps, 10 ps, two detailed passes
     - stopped with 297 router violations
     - 18.1 min
   * - one round
     - ``make eco-bad-rounds``
     - 150 ps, 0 ps, one round
     - stopped, round 1 did not converge
     - 32.6 min

``-o port-route`` keeps make from walking back through the earlier stages,
whose stamps are those of run port-08 while ``designs/cqf_port.json`` has
gained a bench run since. The plain run printed::

    eco: before  slow  setup   22.3 ps,   0 under 0 ps (0.0 ps short)   hold   10.9 ps,   0 under 0 ps (0.0 ps short)
    eco: before  fast  setup   90.8 ps,   0 under 0 ps (0.0 ps short)   hold    0.9 ps,   0 under 0 ps (0.0 ps short)
    eco: before  slew 0, capacitance 0, fanout 0 violations
    eco: before detailed-route violations 0
    eco: nothing to fix, 5_3_fillcell.odb passes through unchanged

2.1 Tightened margins
---------------------

With 25 ps of setup and 5 ps of hold margin, 9 endpoints at SS (the worst
``enq_data[424]``) and one scan input at FF (the ``SI`` pin of
``u_tx_mac.mac_tx_data[0]``) had to be repaired. The first round swapped
three cells to SLVT, swapped the pins of two and inserted one hold buffer,
and routed 16 nets again. After routing it had mended eight of the nine
setup endpoints and the hold endpoint, but ``enq_data[430]`` came out at
+18.7 ps. The second round swapped the pins of one cell and routed 2 nets,
and ended clean. The table gives the state before and after, as the stage
times it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After round 1
     - After round 2
   * - Setup at SS, worst
     - +22.3 ps
     - +18.7 ps
     - +26.1 ps
   * - Endpoints under 25 ps at SS, shortfall
     - 9, 13.2 ps
     - 1, 6.3 ps
     - 0
   * - Setup at FF, worst
     - +90.8 ps
     - +89.1 ps
     - +96.0 ps
   * - Hold at SS, worst
     - +10.9 ps
     - +13.3 ps
     - +13.3 ps
   * - Hold at FF, worst
     - +0.9 ps
     - +8.9 ps
     - +8.9 ps
   * - Endpoints under 5 ps of hold at FF
     - 1
     - 0
     - 0
   * - Slew, capacitance, fanout violations
     - 0
     - 0
     - 0
   * - Detailed-route violations
     - 0
     - 0
     - 0

Each round's detailed routing ran over the whole partition although few
nets had lost their wires. Its first pass left 332 violations in round 1
and 17 in round 2, and the router cleared them by its sixth and its second
pass. The time went to that routing, as the table shows.

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1
     - Round 2
   * - Setup repair
     - 5 s
     - 6 s
   * - Hold repair
     - under 5 s
     - under 5 s
   * - Detailed routing, pin access included
     - 1,348 s
     - 859 s
   * - Extraction in its own session
     - 11 s
     - 9 s

Memory, sampled every 5 s, peaked at 8.7 GB in the second round's router.

2.2 Bad cases
-------------

Each stop of the stage was made to fail once. With 40 ps and 10 ps of
margin the first round resized or moved 138 cells, inserted 53 hold
buffers and routed 393 nets again. The case's router was limited to two
detailed passes (``DETAILED_ROUTE_END_ITERATION = 1``, as at the top), and
the stage refused its result::

    eco: round 1 detailed-route violations 297
    Error: eco.tcl, 376 eco: round 1 ended routing with 297 violations

With 150 ps of setup margin and one round, 2,646 endpoints at SS were under
the margin. The round resized or moved 1,938 cells, inserted 515 hold
buffers and routed 3,947 nets again, clean after five detailed passes. On
its extraction, though, setup at SS had fallen from +22.3 to +11.4 ps and
the shortfall had grown, so the stage stopped on the round::

    eco: round 1 slow  setup   11.4 ps, 2646 under 150 ps (281578.2 ps short)   hold    8.1 ps,   0 under 0 ps (0.0 ps short)
    eco: round 1 fast  setup   98.1 ps, 2586 under 150 ps (46274.1 ps short)   hold    0.8 ps,   0 under 0 ps (0.0 ps short)
    Error: eco.tcl, 376 eco: round 1 did not converge, 327852.3 ps short (272730.4 ps before), 0 electrical violations

Both make targets pass only when the stage stops with these messages.
The memory of the bad cases peaked at 8.0 GB.

3. Sign-off of the pass-through
===============================

``make -o port-route port-final`` ran the plain pass-through again and
finished from its result in 203 s. The final database, netlist and DEF
are byte for byte those of run port-08. Sign-off then ran the five
checks that the ECO can change::

    signoff run signoff/cqf_port.toml --only slack,electrical,drc,lvs,routing \
      --out /var/cache/cairns-cqf/wt-eco/so-eco -j 2

and ended::

    PASS  lvs          7 of 7 items passed, 50 s
    PASS  routing      6 of 6 items passed, 244 s
    PASS  electrical   13 of 13 items passed, 485 s
    PASS  slack        36 of 36 items passed, 486 s
    PASS  drc          3 of 3 items passed, 992 s
    figures: wire_length_um=1.4902e+05 period_ns=1.111 setup_slack_ns=0.018248 hold_slack_ns=0.001278
    SIGNOFF PARTIAL cqf_port (not signed off): 5 passed; not run: lock, design, bench, ...

Setup at SS is +18.2 ps and hold at FF +1.3 ps, as in run port-08. The
stage had read +22.3 ps and +0.9 ps on the same layout, so its setup is
4.1 ps more hopeful than sign-off's. The partition's setup margin was then
set to 5 ps. ``make -o port-route port-final`` ran again with it in 195 s,
the stage passed the database through (``0 under 5 ps``), and the final
database, netlist and DEF were again those of run port-08, so the sign-off
run above stands for it.

4. Cause and fix of the stage's limits
======================================

The resizer on a routed block takes the extracted wires for nets that it
has not touched and builds its trees for changed nets from global routes.
Those routes are read back from the guides in the database, and on this
partition they miss pins: ``repair_design`` stopped with ``RSZ-0074``
(``u_tx_fifo/net3373``, route to 1 of 23 pins), setup repair's buffering
stopped with the same error and its buffer removal crashed in
``stitchTrees``. A fresh ``global_route`` leaves every net that has wires
alone, so the routes cannot be rebuilt in the session. Setup repair is
therefore limited to resizing, threshold-voltage swaps and pin swaps, and
``repair_design`` runs only where a load fails. The first ``repair_design``
of a session falls back to wire load for the nets it changes
(``EST-0027``).

The detailed router works on the whole partition however few nets lost
their wires. On the global router's gcells (0.57 um) its first pass grew
to 11.6 GB on 4 threads (12.4 GB at its peak) and passed 9.6 GB about a
quarter of the way through on 2 threads, and again with two malloc arenas
(``MALLOC_ARENA_MAX=2``), where those runs were stopped. Memory hardly
follows the threads, since the router holds each batch of its workers, a
share of the whole block, until the batch ends. The stage gives the router
gcells of twice the step and puts the global router's grid back
afterwards. The router alone then peaked at 7.6 GB and routed a 356-net
change clean in 18.0 minutes.

The first try with tightened margins (40 ps and 10 ps) passed the setup
margin to hold repair too. Hold repair then buffered 16 of 164 endpoints
and gave up (``RSZ-0064``), so that after routing 149 endpoints at FF were
under 10 ps of hold against 16 before, while setup at SS had gone from
+22.3 to +19.0 ps with 90 endpoints under 40 ps against 286. The stage
stopped it as a round that did not converge, judged then on the worst
slacks alone. Hold repair now only keeps setup from going negative (53
buffers for the same case), and convergence is judged on the shortfall
summed over all endpoints, since a reroute moves the worst endpoint by a
few ps either way (``enq_data[430]`` above).

OpenSTA's fanout count crashed (``CheckFanouts::check``) in a session
where no fanout report had run, so the stage writes one first.

5. Not checked
==============

- The top was not run through the stage. Its ECO section passes the
  routed database on (``ECO_ROUNDS = 0``) after timing it, and neither
  that timing on the top's 100,000 cells nor its router's violation
  markers were tried.
- The result of the tightened run was judged only by the stage's own
  timing and the router's count. It was not finished or signed off.
- ``DRT-1231`` did not occur, so destroying the named net and routing
  again was not exercised. Nor was the stop for a round that changes
  nothing.
- ASAP7 has no antenna rules and no diode cell (``GRT-0246``), so the
  antenna repair and its stop never acted.
- ``repair_design`` never ran in these runs, since no load failed. In a
  trial it met ``RSZ-0074`` in a round after the first, so a load
  violation left by one round will stop the stage.
- Setup repair cannot buffer, so a path that needs a buffer stays short,
  and the stage stops as not converging.
- The resizer estimates its changed nets on the guides' routes, and the
  router moves neighbouring wires too. A small change still cost one
  endpoint 3.6 ps or more (``enq_data[430]``), and the large one of the
  one-round case cost the worst setup 10.9 ps. The stage is meant for a
  few ps on a few endpoints.
- The stage times ``scan_en`` free, as the flow does, while sign-off holds
  it at 0 in functional mode. ASAP7 has one set of extraction rules, so
  both corners read the same parasitics.
- The stage's peak of 8.7 GB leaves 1.3 GB of the 10 GB that these runs
  were allowed.
