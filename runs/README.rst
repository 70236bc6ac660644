=================
Cairns-CQF runs
=================

1. Runs
=======

Every implementation run of either level is listed below, newest last.
Timing is at the slow corner (SS, 0.63 V, 100 C), with scan flops, clock
gates, the 5% and 10% derates and the specification's uncertainty. Up to
top-04 it is taken after placement with ideal clocks, so hold is
indicative only; from port-06 on it is the stage named, with the tree
built. Overflow
and DRC count wait for routing. Area is the placed standard-cell area
without taps. A run with a record of its own is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - port-01
     - cqf_port, 16 entries
     - place
     - +5.6
     - 0
     - \-
     - \-
     - \-
     - 5,486
     - port-01.rst
   * - port-02
     - cqf_port, 16 entries
     - place
     - +11.6
     - 0
     - +10.9
     - \-
     - \-
     - 5,475
     - port-01.rst
   * - port-03
     - cqf_port, 16 entries
     - place
     - +0.2
     - 0
     - +7.2
     - \-
     - \-
     - 5,518
     - port-03.rst
   * - ci-01
     - cqf_port, 16 entries
     - global place
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ci-01.rst
   * - port-04
     - cqf_port, 8 entries
     - place
     - +29.5
     - 0
     - +9.8
     - \-
     - \-
     - 4,758
     - port-04.rst
   * - top-01
     - cqf_top
     - global place, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-01.rst
   * - top-02
     - cqf_top
     - global place, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-02.rst
   * - port-05
     - cqf_port, 8 entries
     - place
     - +30.6
     - 0
     - +9.8
     - \-
     - \-
     - 4,757
     - \-
   * - top-03
     - cqf_top
     - place, no setup repair
     - -1,846
     - -2,442,000
     - +18.3
     - \-
     - \-
     - 12,761
     - top-03.rst
   * - top-04
     - cqf_top
     - place, setup repair stopped
     - -922.7 (-356.8 when stopped)
     - -1,317,397
     - \-
     - \-
     - \-
     - \-
     - top-04.rst
   * - port-06
     - cqf_port, 8 entries
     - GDS, sign-off run
     - -26.5 (sign-off, SS)
     - -48.2
     - 0 or better (sign-off)
     - 0
     - 0
     - 5,427
     - port-06.rst
   * - top-05
     - cqf_top
     - clock tree; global routing stopped at pin access
     - -1,098 after the tree
     - -1,787,136
     - -3.6
     - \-
     - \-
     - 12,844 placed
     - top-05.rst
   * - top-06
     - cqf_top
     - global route; detailed routing stopped at 40%
     - -1,516.8 at global route
     - \-
     - -34.8 at global route
     - 744,072
     - \-
     - 12,833 placed
     - top-06.rst
   * - top-07
     - cqf_top
     - global route; detailed routing stopped at 10% (DRT-0255)
     - -1,196.2 at global route
     - \-
     - -153.9 at global route
     - 40,405
     - \-
     - 13,910 placed
     - top-07.rst
   * - top-08
     - cqf_top, rows 4 um off the macros
     - tree; detailed routing trial on its placement stopped at 10% (DRT-0255)
     - -1,118.6 after the tree
     - \-
     - -108.7 after the tree
     - \-
     - \-
     - 14,046 placed
     - top-07.rst
   * - top-09
     - cqf_top, free lists' pins centred on M5 tracks
     - detailed routing, two iterations
     - -1,326.5 at global route
     - \-
     - -93.9 at global route
     - 40,434
     - 65,877 after the second iteration
     - 14,981 after the tree
     - top-09.rst
   * - port-07
     - cqf_port, packer gates enabled from registers
     - GDS, sign-off run
     - -18.5 (sign-off, SS, output budget)
     - -352.6
     - +0.5 (sign-off, FF)
     - 0
     - 0
     - 5,416
     - port-07.rst
   * - port-08
     - cqf_port, 30 ps setup margin after global routing
     - GDS, SIGNOFF PASS
     - +18.2 (sign-off, SS, output budget)
     - 0
     - +1.3 (sign-off, FF)
     - 0
     - 0
     - 5,422
     - port-08.rst
   * - top-10
     - cqf_top, restructured setup paths, packed queue manager arrays
     - GDS, sign-off run
     - -1,446.5 (sign-off, SS)
     - -3,312,000
     - -166.8 (sign-off, SS)
     - 45,603
     - 68,652 after the second iteration
     - 15,784 routed
     - top-10.rst
   * - eco-01
     - cqf_port, ECO stage on the routed database of run port-08
     - ECO passed through, GDS, five sign-off checks
     - +18.2 (sign-off, SS, output budget)
     - 0
     - +1.3 (sign-off, FF)
     - \-
     - 0
     - 5,422
     - eco-01.rst
   * - port-09
     - cqf_port, input hold behind the input buffers, M6 bands of 2.016 um
     - GDS, SIGNOFF PASS
     - +12.3 (sign-off, SS, output budget)
     - 0
     - +6.8 (sign-off, FF)
     - 0
     - 0
     - 5,421
     - port-09.rst
   * - top-11
     - cqf_top, placement guides for the units
     - place
     - -648.3
     - -820,072
     - \-
     - \-
     - \-
     - \-
     - top-11.rst
   * - top-12
     - cqf_top, re-pipelined cell buses
     - tree
     - -220.6 (placed), -323.4 (tree)
     - -24,334 (placed)
     - -102.7 (tree)
     - \-
     - \-
     - 13,761
     - top-12.rst
   * - top-13
     - cqf_top, long wires buffered every 100 um
     - place
     - -222.6
     - -12,292
     - \-
     - 248,600 (placed, no extra iterations)
     - \-
     - 16,431
     - top-13.rst
   * - top-14
     - cqf_top, routability-driven placement
     - place
     - -1,160.5
     - -745,004
     - \-
     - 651,416 (placed, no extra iterations)
     - \-
     - \-
     - top-14.rst
   * - top-15
     - cqf_top, four center read copies, new grid, port-09
     - place
     - -162.5
     - -10,840
     - \-
     - 207,018 (placed, no extra iterations)
     - \-
     - 16,341
     - top-15.rst
   * - top-16
     - cqf_top, soft blockages over the bank channels
     - place
     - -199.9
     - -7,751
     - \-
     - 101,952 (placed, no extra iterations)
     - \-
     - 16,758
     - top-16.rst
   * - clock-01
     - cqf_top, core_clk trunk with tap groups
     - tree
     - -692.9
     - -1,147,297
     - +9.6
     - \-
     - \-
     - 15,776
     - clock-01.rst
   * - flat-01
     - both levels flat (top-10 with port-08), the partition's SDC in every copy
     - flat timing
     - -1,446.4 (flat, SS)
     - -3,342,000
     - -166.8 (flat, SS)
     - \-
     - \-
     - \-
     - flat-01.rst
   * - top-17
     - cqf_top, ports unbuffered, gated register trees, setup repair on the tree
     - tree; global route stopped unconverged
     - -231.7 (tree)
     - -12,452
     - +9.4
     - 52,070 (placed), 76,804 (tree), no extra iterations
     - \-
     - 16,723 (placed)
     - top-17.rst
   * - top-18
     - cqf_top, trial route of top-17's tree (congestion allowed, two detailed iterations)
     - global route; detailed route stopped in its first iteration
     - -414.3 (global route, no repair)
     - \-
     - -117.0 (global route, no repair)
     - 75,578 (no extra iterations)
     - 154,523 at 80% of the first iteration
     - \-
     - top-18.rst
   * - top-19
     - cqf_top, stacked bus buffers set out over the bank channels
     - place
     - -165.9
     - -7,957
     - \-
     - 44,790 (placed, no extra iterations)
     - \-
     - 16,717
     - top-19.rst
   * - port-10
     - cqf_port, MAC ports counted from the clock pin
     - GDS, SIGNOFF PASS
     - +16.0 (sign-off, SS, output budget)
     - 0
     - +7.0 (sign-off, FF)
     - 0
     - 0
     - 5,436
     - port-10.rst
   * - top-20
     - cqf_top, buffer manager pairs chosen per outcome (branch ``bufmgr-pair``), port-10 after its tree
     - place
     - -78.8
     - -2,654
     - \-
     - 44,860 (placed, no extra iterations)
     - \-
     - 16,484
     - top-20.rst
   * - top-21
     - cqf_top on port-10, main's RTL and settings
     - place
     - -166.9
     - -7,682
     - \-
     - 44,853 (placed, no extra iterations)
     - \-
     - 16,719
     - top-21.rst
   * - top-22
     - cqf_top, link RAMs at the spine's west end, routability-driven placement (top-20's RTL)
     - place
     - -431.7
     - -13,615
     - \-
     - 17,599 (placed, no extra iterations)
     - \-
     - 17,042
     - top-22.rst
   * - top-23
     - cqf_top, routability-driven placement with the link RAMs at the centre (top-20's RTL)
     - global placement, stopped (not converging)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-22.rst
   * - top-24
     - cqf_top, as top-22 with timing-driven global placement
     - place
     - -308.0
     - -5,054
     - \-
     - 27,851 (placed, no extra iterations)
     - \-
     - 14,514
     - top-22.rst
   * - top-25
     - cqf_top, as top-24 with a guide for the read mux over the spine band
     - place
     - -567.5
     - -47,507
     - \-
     - 56,194 (placed, no extra iterations)
     - \-
     - 15,838
     - top-22.rst
   * - top-26
     - cqf_top, as top-22 with a guide for the read mux over the spine band
     - place
     - -723.2
     - -48,560
     - \-
     - 34,940 (placed, no extra iterations)
     - \-
     - 16,886
     - top-22.rst
   * - top-27
     - cqf_top, the tree of top-21 on port-10
     - clock tree
     - -186.6
     - -10,981
     - +10.0 (flow, after hold repair)
     - \-
     - \-
     - 17,433
     - top-27.rst
   * - top-28
     - cqf_top, top-20's synthesis, link RAMs east of the bank field
     - place
     - -124.7
     - -5,248
     - \-
     - 123,394 (placed, no extra iterations)
     - \-
     - 16,320
     - top-28.rst
   * - top-29
     - cqf_top, as top-28 with routability-driven placement
     - place (stopped in repair at -661.2 ps)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-28.rst
   * - top-31
     - cqf_top, top-20's synthesis, main's floorplan at density 0.35
     - place
     - -242.3
     - -33,081
     - \-
     - 40,250 (placed, no extra iterations)
     - \-
     - 16,783
     - top-28.rst
   * - top-30
     - cqf_top, trial route of top-27's tree, every clock rule dropped
     - detailed route (3 iterations)
     - -290.9 (global route, no repair)
     - -106,206
     - -267.8 (global route)
     - 5,878 (3 extra iterations)
     - 17,317
     - \-
     - top-30.rst
   * - top-32
     - cqf_top, main with the per-outcome pairs, route mode congested
     - GDS (2 detailed-route iterations)
     - -542.9 (routed, extracted)
     - -213,370
     - -141.8 (FF, routed)
     - 6,130 (3 extra iterations)
     - 17,926
     - 16,529
     - top-32.rst
   * - top-33
     - cqf_top, trials on top-32's tree: another router, a trunk without
       its rule, the clock nets routed first
     - global route
     - \-
     - \-
     - \-
     - 248,438 (other router); 5,055 and 5,272 (signal nets after the
       clock nets)
     - \-
     - \-
     - top-33.rst
   * - port-11
     - cqf_port, ``make signoff`` from a clean checkout
     - GDS, SIGNOFF PASS
     - +16.0 (sign-off, SS, output budget)
     - 0
     - +7.0 (sign-off, FF)
     - 0
     - 0
     - 5,436
     - signoff-01.rst
   * - top-34
     - cqf_top, ``make signoff`` from a clean checkout, route mode staged
     - GDS (2 detailed-route iterations)
     - -459.8 (routed, extracted)
     - -148,099
     - -27.3 (FF, routed)
     - 4,877 (signal nets, 3 extra iterations)
     - 18,053
     - 16,529
     - signoff-01.rst
   * - top-35
     - cqf_top, run top-34 repeated from an empty build folder (``make
       top-cts``, then ``make top-final TOP_ROUTE=staged``, 8 threads) on
       main at ``630fbbb``, the design and flow of ``a63b4dc``; its
       databases serve record rtl-01
     - GDS (2 detailed-route iterations), as run top-34
     - -459.8 (routed, extracted), as in run top-34
     - -148,099
     - -27.3 (FF, routed)
     - 4,877 (signal nets, 3 extra iterations), as in run top-34
     - 18,053, as in run top-34
     - 16,529, as in run top-34
     - top-35.rst, rtl-01.rst
   * - top-36
     - cqf_top, free lists upright beside the link RAMs (``make top-cts``,
       then ``make top-final TOP_ROUTE=staged``, 8 threads), otherwise run
       top-35
     - GDS (2 detailed-route iterations)
     - -367.0 (routed, extracted)
     - -138,619
     - -84.6 (FF, routed)
     - 3,155 (signal nets, 3 extra iterations)
     - 9,343
     - 16,528
     - top-36.rst
   * - rtl-01
     - cqf_top, sign-off's rtl check on the synthesized database and on
       single floorplan steps of run top-35
     - synthesis and floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rtl-01.rst
   * - port-12
     - cqf_port, 8 entries, the function repairs of commit ``d8c3892``
       (``make port-abstract port-typical NUM_CORES=8``)
     - GDS, signed off
     - +14.1 (routed, extracted)
     - 0
     - +6.4 (FF)
     - \-
     - 0
     - 5,462
     - port-12.rst
   * - top-37
     - cqf_top on the repaired RTL of commit ``d8c3892`` and run port-12's
       views, the ring clock routed with the signal nets (commit
       ``86d121f``), otherwise run top-36
     - GDS (2 detailed-route iterations), SIGNOFF FAIL (23 checks
       passed)
     - -393.1 (sign-off)
     - -179,944
     - -198.6 (SS, ring output, sign-off)
     - 4,422 (signal nets, 3 extra iterations)
     - 9,954
     - 17,343 (sign-off)
     - top-37.rst
   * - top-38
     - cqf_top as top-37 from its placement, with the ring clock's trunk
       (commit ``d385686``)
     - GDS (2 detailed-route iterations), no sign-off run
     - -410.1 (routed, extracted)
     - \-
     - -58.5 (FF, routed, extracted)
     - 4,559 (signal nets, 3 extra iterations)
     - 9,422
     - \-
     - top-38.rst
   * - port-13
     - cqf_port, 8 entries, every entry's count kept aside (commit
       ``b044797``; ``make port-abstract port-typical NUM_CORES=8``)
     - GDS, signed off
     - +18.6 (routed, extracted)
     - 0
     - +1.1 (FF)
     - \-
     - 0
     - 5,610
     - port-13.rst
   * - top-39
     - cqf_top on the RTL of commit ``b044797`` with the ring clock's
       trunk (commit ``d385686``), laid out on run port-12's partition
       views
     - GDS (2 detailed-route iterations), SIGNOFF FAIL
     - -448.8 (sign-off)
     - -168,472
     - -54.0 (FF, scan hops, sign-off)
     - 5,127 (signal nets, 3 extra iterations)
     - 10,904
     - 17,841
     - top-39.rst
   * - top-40
     - cqf_top on the RTL of commit ``3a04c46`` with three register feeds
       on the core clock's centre node (commit ``42be2c7``), laid out on
       run port-13's partition views
     - GDS (2 detailed-route iterations), SIGNOFF FAIL
     - -281.3 (sign-off)
     - -161,504
     - -13.2 (SS, scan hops, sign-off)
     - 4,913 (signal nets, 3 extra iterations)
     - 10,778
     - 17,943
     - top-40.rst
   * - top-41
     - cqf_top on the RTL of commit ``3a04c46`` with the flow of commit
       ``66fee60`` (placement density 0.48, macro gates balanced on the
       clock routes, slew repaired with a margin), laid out on the
       partition's views after its tree
     - GDS (2 detailed-route iterations), sign-off's slack and
       electrical only
     - -349.3 (sign-off)
     - -269,266
     - -32.8 (FF, buffer macro addresses, sign-off)
     - 5,327 (signal nets, 3 extra iterations)
     - 9,742
     - 18,104
     - top-41.rst

2. Reproducing
==============

Each stage of a level is one make target, and runs again only when the
content of its inputs changed::

    make port-synth port-floorplan port-place port-cts port-route port-eco port-final
    make port-abstract port-typical
    make top-synth top-floorplan top-place top-cts top-route top-eco top-final
    make signoff handoff
    make ci-flow check-floorplan early

The databases are ``build/flow/LEVEL/1_synth.odb``, ``2_floorplan.odb``
and ``3_place.odb``, with ``3_3_place_gp.odb`` after global placement.
The timing summaries above come from ``reports/place_timing.rpt`` in the
same folder.

3. Pictures
===========

The pictures in ``runs/pictures`` are drawn from the placed databases by
``flow/scripts/plot_layout.py``: ``top-03-place.png`` from run top-03 and
``port-05-place.png`` from run port-05 and ``top-05-cts.png`` and
``top-06-cts.png`` and ``top-07-cts.png`` from runs top-05, top-06 and
top-07 after their clock trees (standard cells as a density map, macros
by kind, pins in red). ``port-06-route.png`` is the flow's own final picture
of run port-06, scaled down, ``top-09-route.png`` that of run top-09 and
``port-07-route.png``, ``port-08-route.png``, ``top-10-route.png``,
``port-09-route.png`` and ``port-10-route.png`` those of runs port-07,
port-08, top-10, port-09 and port-10.
``top-11-place.png`` to ``top-17-place.png``, ``top-19-place.png``,
``top-22-place.png``, ``top-24-place.png`` and ``top-28-place.png`` are
drawn from the placed databases of runs top-11 to top-17 (all but
top-14), top-19, top-22, top-24 and top-28. ``top-32-route.png``,
``top-34-route.png`` and ``top-36-route.png`` are the flow's final
pictures of runs top-32, top-34 and top-36, scaled down and reduced to 64
colours, and ``port-12-route.png`` and ``port-13-route.png`` those of runs
port-12 and port-13, and ``top-39-route.png``, ``top-40-route.png`` and
``top-41-route.png`` those of runs top-39, top-40 and top-41.
