=====================================================
top-18: trial route of run top-17's tree, congested
=====================================================

1. Purpose and settings
=======================

Run top-17's global route did not converge, so the flow's own routing
stage never reaches detailed routing on the re-pipelined buses. Run
top-18 routes run top-17's tree anyway, outside ``make``, to see how the
router meets the re-pipelined buses and to have a routed layout of the
current RTL. It is a trial, not a flow result:

- Global routing allows congestion and runs no extra iterations, by a
  script of its own (the stock step's incremental routes after repair
  refuse congestion, GRT-0116), and no repair follows it.
- Detailed routing stops after two iterations
  (``DETAILED_ROUTE_END_ITERATION=2``), without the antenna rounds.
- Finishing and the GDS follow as in the flow, on 9 threads.

The global route left 75,578 tracks of overflow. With its parasitics,
before any repair, setup was -414.3 ps and hold -117.0 ps.

2. Detailed routing, stopped
============================

Detailed routing ran on 9 threads. After 30 minutes its first iteration
had worked through 80% of the die and counted 154,523 violations, at about
30 GB of memory. The machine stopped during that iteration, so the run
left no routed database, no finished layout and no GDS. It was not
started again.

3. What it decided
==================

- Detailed routing on a placement with 75,578 tracks of global-route
  overflow is not worth its time: the first iteration alone already had
  more than twice the violations of run top-10 at its end (68,652), and the
  flow keeps to the rule of starting detailed routing only with no
  overflow and setup nearly met.
- The trial's global-route parasitics show what the congested route costs
  timing: setup -414.3 ps and hold -117.0 ps before repair, against
  -231.7 ps and +9.4 ps on run top-17's estimated wires after the tree.
- The routed figures in the records and the integration notes therefore
  stay those of run top-10, on the RTL before the buses were re-pipelined.
