# Cairns-CQF

Cairns-CQF is the cyclic queuing and forwarding engine of an eight-port 25G
TSN bridge, in ASAP7 at 900 MHz. Each port partition (`cqf_port`, hardened
once and placed eight times) matches received frames against its stream
table of 8 entries, polices each stream's bytes per cycle, assigns every frame to one of
three cycle bins of its egress port and packs it into 64-byte cells. The
top (`cqf_top`) stores the cells in a 128 KB buffer of 16 SRAM macros,
chains them into frames and bins through eight link RAMs and eight free
lists, rotates the bins at each port's cycle boundary and walks the
draining bin back to the egress partition, which sends it while its gate is
open.

![cqf_top routed in the staged route mode (run top-36, not signed off)](runs/pictures/top-36-route.png)

The picture is the flow's final picture of run top-36 (commit `93f1d0f`,
record top-36), scaled down: the top routed in the staged route mode, with
the eight partitions in two rows, the two bank rows between them and the
link RAMs and free lists upright in the spine. The white marks are the
9,343 violations that the detailed router left after two iterations, along
the spine's west end and around the link RAMs, half of run top-34's
18,053 since the free lists no longer lie on their sides. The layout is
not signed off.

The design is described in `doc/specification.rst` (the datasheet, with
floorplan, clocking and the derived sizes), `doc/interface.rst` (ports,
MAC word format, cycle schedule, ring packets and registers) and
`doc/design_review.rst` (the review findings and what covers each).

## RTL freeze

The RTL was frozen at commit `a702ec3`. Later RTL changes need a reason
from a report, a review or a failing test, and each is recorded with it.
Since the freeze:

- Commit `07f586e` builds the buffer's 8:1 muxes as column trees and copies
  the write and read data registers per column, because global routing in
  run top-06 left 1.18 million tracks of overflow along the cell buses
  (`runs/top-07.rst`, specification section 10.4).
- The same commit guards the top's assertions until the first reset and
  clears `ring_rst_q` with the ring reset synchronizer, because the
  partition's gate-level simulation passed 0 of 16 (`signoff/pending` of
  run port-06).
- Commit `9d68151` makes the packer's output and spare banks a two-entry
  ping-pong whose clock gates are enabled from registers, because the
  routed partition missed setup by 26.5 ps from `enq_ready` into those
  gates' enables (run port-06, `signoff` slack).
- Commit `7ea87d8` restructures the top's setup paths on the column trees
  (the bank address copied per bank row, the buffer manager's candidate
  pair a cycle ahead, the draining bin's flags registered from their next
  values, the enqueue caps compared in parallel, the operation and link
  write queues writing free slots every cycle), because the routed top
  missed setup by 1,394.1 ps at SS from the buffer manager's round robin
  into the bank addresses (run top-09, `signoff` slack).
- Commit `9714699` packs the queue manager's head, tail and count arrays,
  keeps only the next address and byte count in the splice registers and
  keeps the link RAM's `read_addr_q`, because the rtl check paired 107
  registers and 64 macro inputs wrongly or not at all on the top's
  netlist (`signoff` rtl, run top-07).
- Commits `9103e02` and `37d39cf` re-pipeline the buffer's cell buses:
  a clock-gated write register per bank column loaded in E1 and merged by
  OR in E2, one read data register at the center driving every
  partition's `deq_data`, and select copies of 64 loads each, because the
  routed top missed setup by 1,446.5 ps at SS from `enq_ready[4]` through
  the write mux into `write_data_q[220]` (run top-10, `signoff` slack;
  specification section 10.4).
- Commit `33a1cc3` adds an assertion that at most one column register
  holds a cell for the OR merge (design review DR-25). Commit `d0bf839`
  puts the center read register in four copies, each driving one column's
  two partitions, because the single register's 512 wires ran along both
  row channels, where the placed top of run top-13 left most of its
  global-route overflow (`runs/top-13.rst`).
- Commit `d8c3892` repairs four functions that directed runs showed
  failing (bench runs `restart_cut`, `commit_cut`, `restart_tag`,
  `tx_reset_count`, and the partition bench's `tag_edge` and
  `budget_span`): after a stop or a commit to a running port, the first
  boundary puts the leftovers of the bin that was draining at the stop
  ahead of the new draining bin, so the frame begun before the stop is
  read to its end (specification section 5.2); the partition checks a
  first cell against the new draining bin in the boundary cycle and
  against the bin that drained before, kept in a register (section 2.4);
  every frame lost to a transmit reset, also in the transmit FIFO or on
  the MAC, is counted in DROP_TX_RESET (section 9.2); and a frame whose
  words span two receive boundaries is checked against its own cycle's
  count (section 2.1).

The die is 612.72 x 439.83 um. The partition is 136.08 x 68.04 um with
5,462 um2 of standard cells (34,693 cells, run port-12), and the top's own
logic takes 15,784 um2 (103,734 cells, run top-10) beside 40 macros: 16
buffer SRAMs, 8 link RAMs, 8 free lists and the 8 partitions.

## Targets and results

The table gives each target of the specification against what has been
measured. Function figures come from the bench, coverage and mutants.
Flow figures come from runs port-08 to port-10 (the partition, routed
and signed off), top-10 (the top on its earlier cell buses, routed and
streamed, with its whole sign-off run), top-12 to top-19 (the top on the
re-pipelined cell buses, placed, and run top-17 to its clock tree),
top-20 to top-27 (placed on run port-10, and run top-27 to its clock tree), clock-01 (the first build of the top's clock trunk), top-32 and top-34
(main routed, top-34 in the `make signoff` run of record signoff-01, from
a clean checkout), top-33 (the trials that led to the staged route),
top-35 (run top-34 repeated) and top-36 (the free lists upright, routed
and through its whole sign-off run),
whose records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Forwarded rate, sustained workload | at least 199 Gb/s | 199.52 Gb/s | bench run `workload` |
| Coverage, lines and branches | 90% | partition 99.27% / 97.98%, top 98.65% / 97.68% (commit `07f586e`) | `signoff --only coverage` |
| Mutants, all modules | 26 of 30 | partition 29, top 26 (commit `47bde9f`) | `signoff --only mutants` |
| Mutants, control logic | 14 of 20 | partition 18, top 17 (commit `47bde9f`) | `signoff --only mutants` |
| Partition setup at SS, routed | not negative | +17.6 ps inside, +14.1 ps on the cell bus's outputs | port-12, `signoff` |
| Partition hold, DRC, LVS, crossings | clean | pass (hold +6.4 ps at FF) | port-12, `signoff` |
| Top setup at SS | not negative | -79.3 ps placed with ideal clocks (-166.9 ps before the per-outcome pairs), -141.5 ps after the tree and its repair; with the free lists upright -367.0 ps routed on 1,994 endpoints at sign-off (-131.3 ps placed, -195.1 ps after the tree, -352.1 ps at global route; run top-36); in the staged route mode with the free lists on their sides -257.6 ps at global route without repair and -459.8 ps routed and extracted on 1,956 endpoints (the link RAM's read address into its read gate, 1,158.8 ps of logic and wire and the launching register group 109 ps later than planned); in the congested mode -412.7 ps and -542.9 ps; on the earlier buses -1,446.5 ps routed | top-32 `make top-report` and clock stage; top-36 `signoff` slack; top-34 route and ECO stages (signoff-01); top-32; top-10 `signoff` |
| Top hold, routed | not negative | -35.3 ps at FF on 315 endpoints, -16.7 ps at TT on 51 and -2.1 ps at SS on 2 with the free lists upright (top-36 at sign-off); -27.3 ps at FF on 285 endpoints and -9.1 ps at SS on 5 in the staged route mode before, against -141.8 ps on 1,568 in the congested mode | top-36 `signoff` slack; top-34 ECO stage (signoff-01); top-32 |
| Partition size | 29,000 cells planned, at most 1.5 times that | 29,372 synthesized, 34,693 routed | port-12, `signoff` |
| Top's own logic | 80,000 cells planned, at most 1.5 times that | 76,210 cells synthesized without buffers, 101,077 placed; on the earlier buses 79,081 synthesized and 103,734 routed | top-16 netlist (`make unit-cells`), top-19; top-10 `signoff` |
| Partition outline | at most 9,259 um2 (136.08 x 68.04 um at RTL freeze) | 136.08 x 68.04 um, 5,462 um2 of cells routed | port-12, `signoff` |
| Top outline | at most 269,493 um2 (612.72 x 439.83 um at RTL freeze) | 612.72 x 439.83 um | top-10, `signoff` |
| core_clk, partition pin to sinks | 200 to 240 ps | 222.3 ps mean at SS | port-10, `signoff` |
| core_clk, partition pins | 290 to 310 ps | routed 334.1 to 350.7 ps (top-36), 344.5 to 352.6 ps (top-34); 297.8 to 298.5 ps after the tree on estimated wires; pin to sinks 194.9 to 228.3 ps, below the window | top-36 `make clock-tree`; top-34 `make clock-tree` (signoff-01); top-27 |
| core_clk insertion, any sink | at most 595 ps | routed 657.5 ps, unscheduled skew 133.3 ps, the top's registers -28.2 to +105.1 ps from the partitions' mean against 25 ps (top-36); 673.8 ps and 137.7 ps (top-34); 581.0 ps and 94.5 ps after the tree on estimated wires | top-36 `make clock-tree`; top-34 `make clock-tree` (signoff-01); top-27 |
| Macro clock pins, scheduled | -80 ps, within 20 ps | routed 32 of 48 within 20 ps, -105.8 to -27.0 ps at SS (-95.9 to +5.6 ps at FF), every link RAM pin within 20 ps, the buffer macros of banks 0 to 3 up to 53.0 ps late and 8 free-list pins up to 25.8 ps early (top-36); 29 of 48 (top-34); 48 of 48 after the tree on estimated wires | top-36 `make skew-schedule`; top-34 `make skew-schedule` (signoff-01); top-27 |
| Top clocks at ports, clock slew at TT | 55.6 ps of the mean, at most 60 ps | routed 57.3 ps at FF on one port register against 55.55 ps, within it at SS and TT, clock slew 84.0 ps at TT on 3 pins (top-36); 55.6 ps at TT and 58.6 ps at FF, clock slew 116.0 ps at TT on 8 of 12,803 pins; 26.1 ps and 58.3 ps after the tree on estimated wires | top-36 `signoff` clocks; top-34 `signoff` clocks (signoff-01); top-27 `make top-clocks` |
| Top static drop | 2.4% per rail at the top | passes at sign-off, routed (top-36); 1.11% on VDD, 1.10% on VSS, routed (top-34) | top-36 and top-34 `signoff` ir (signoff-01) |
| Port clocks in a partition | 350 ps, 80 ps skew | rx 106.3 / 5.0 ps, tx 74.8 / 7.6 ps | port-07, `make port-clocks` |
| Hold buffers | under 10% of cell area | partition 8.57%, top 1.03% after the tree, none on the MAC inputs (3.78% routed on the earlier buses) | port-10, top-27, top-10, `make hold-buffers` |
| SLVT share | at most 35% of cells | partition 13.7%, top 17.1%, whole design 14.8% (with run port-08) | port-10, top-10 routed, `make slvt-share` |
| M6 left to the top | a third of the tracks | 360 of 1,063 (33.9%) in the abstract | port-10, `make geometry` |
| Channels between partitions | at most 12 um | 8.1, 7.9, 8.1 um | top-07 floorplan |
| Four-state reset check | no control output unknown | 0 of 11, 0 of 142 | `make xcheck` |
| Scan chains | every chain flushes | every chain of both routed databases passes: the partition's 4 chains on run port-12 (6,765, 675, 109 and 142 flops) and the top's 3 on run top-37 (6,340, 6,340 and 142) | port-12, top-37, `make scan-flush-port` and `make scan-flush-top` on the final databases (`make scan-flush`, one of `make signoff`'s own checks) |
| Murphi models | each under 5 minutes | 229 s and 230 s, no error | `make model` |
| Flat timing, both levels | not negative | routed setup -366.9 ps at SS, hold -63.9 ps at SS and -90.8 ps at FF (top-36); setup -459.9 ps at SS, hold -98.1 ps at SS and -76.5 ps at FF (top-34), with the partition's own SDC in every copy; on the earlier buses setup -1,446.4 ps | top-36, `make flat-timing`; top-34 with port-11, `make flat-timing` (signoff-01); top-10 (run flat-01) |
| Cell-bus paths (DR-14) | partition side 25%, top side 65% | 3 of 80 sides over (the enqueue's top side of three partitions, up to 829.1 ps against 722.1 ps, top-36; up to 810.0 ps, top-34); 27 of 80 on the earlier buses | top-36, `make cell-bus`; top-34, `make cell-bus` (signoff-01); top-10 |
| RTL to the top's final netlist | every register and macro input proved | `signoff` rtl fails on the scan-swapped netlist (2,055 of 12,853 registers, a `tool:` row: it also fails with every SE tied low); stand-in `make rtl-synth`: rtl on the synthesized database passes 6 of 6, and equiv of the final netlist against it passes (12,851 registers, 11,672 macro inputs on run top-35); the stand-in passes | top-34 (signoff-01); top-35 (rtl-01) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks and the record written | port-12, `signoff` |
| Runs repeat at a pinned thread count | the same figures | run top-35, built again from an empty build folder at 8 threads, repeated run top-34 to the last count: placed area, timing after the tree and at global route, 4,877 tracks of overflow, 61,055 and 18,053 detailed-route violations, the extracted timing | top-35 |
| `make signoff` from a clean checkout | under 5 hours on this machine | about 5 h 41: 88 minutes to the top's tree, then 253 minutes from the top's route in a later start (route 1 h 58, the top's sign-off run 1 h 29, own checks 25 minutes); not met | signoff-01 |
| Boundary to first cell in the transmit FIFO | at most 8 core cycles without contention | 8 cycles on 32 bins | bench run `boundary`, `make bench-boundary` |
| Cell-bus inputs, partition side (DR-14) | at most 277.8 ps | 108.9 to 172.8 ps, no hold cell at any pin | port-10 routed, `make port-inputs` |
| Top routing, GDS, sign-off | SIGNOFF PASS | re-pipelined buses in the staged route mode: the clock nets alone route without overflow and keep the trunk's rules; with the free lists upright the signal nets then leave 3,155 tracks of overflow after three extra iterations, and detailed routing leaves 9,343 violations after two iterations, on M2 and M3 in the spine (top-36); with the free lists on their sides 4,877 tracks and 18,053 violations (top-34); GDS streamed with the partitions merged, not signed off; in the congested mode 6,130 tracks and 17,926 violations; the stock global route does not converge; the earlier buses routed with 68,652 violations | top-36; top-34 (`make signoff`, signoff-01); top-32; top-17; top-10 `signoff` |

## Status

The partition is signed off: on the layout of run port-12, built on the
repaired RTL of commit `d8c3892`, `signoff run signoff/cqf_port.toml
--record` ended SIGNOFF PASS with 27 checks passed, timing at every
corner, gate-level simulation, DRC, LVS, drop and mutants among them, and
wrote its figures to `runs/signoff.csv` (`runs/port-12.rst`). The RTL
before the repairs was signed off as run port-10 and rebuilt by `make
signoff` from a clean checkout as run port-11 (`runs/signoff-01.rst`);
`make signoff` has not been run from a clean checkout since. Its
cell-bus inputs carry their hold delay behind the input buffer, its MAC
ports count from its clock pin, so that it pads its own MAC inputs for
hold, and its M6 bands leave 360 of 1,063 tracks to the top. The top is
not signed off.

The same `make signoff` run built the top on the re-pipelined cell buses
from synthesis to GDS in the staged route mode (run top-34) and ran its
whole sign-off run, which ended SIGNOFF FAIL (record signoff-01). Its
function checks pass
(bench, coverage, mutants, gate-level simulation on the synthesised and
the final netlist), as do equivalence to the synthesised netlist,
placement, crossings, parasitics, corners, the grid, power, constraints,
exceptions and the SDC. It fails the rtl check (2,055 of 12,853
registers and 584 macro inputs not matched to the RTL; record rtl-01
later traced this to the check itself, below) and, on its leftover routing, timing (setup -459.9 ps at SS,
hold -27.3 ps at FF), slew, clocks (port skew 55.6 ps against 55.55 ps at
TT), DRC, LVS (660 shorts) and routing (1,328 shorts). Static drop now
passes (1.11% on VDD and 1.10% on VSS against 2.4%); the macros and drop
checks failed only on pending rows that no longer applied, and the record
check on the figures of run top-10, all now brought up to date. Every miss
stands in `signoff/pending` with its figure.

The top has been built once more on the repaired RTL, as run top-37
(`runs/top-37.rst`), through detailed routing and extraction in the
staged route mode, with the ring clock's tree routed with the signal nets.
It leaves 4,422 tracks of global-route overflow and 9,954 detailed-route
violations, and the flow's extracted reading gives setup -393.1 ps and
hold -200.1 ps at SS. Every scan chain of its routed database flushes.
Neither its sign-off run nor the other own checks have been run on it, so the top's sign-off figures below and
in `signoff/pending` are still those of run top-36, on the RTL before the
repairs.

Run top-36 then stood the free lists upright beside the link RAMs and
routed the top again in the staged route mode from its floorplan, on the
partition views of run top-35 (record top-36). Its whole sign-off run
(`make signoff-top TOP_ROUTE=staged`) ended SIGNOFF FAIL with 21 checks
passed: routing (1,215 shorts, against 1,328), DRC, LVS (668 shorts),
slack (setup -367.0 ps at SS, against -459.9 ps; hold -35.3 ps at FF),
clocks (port skew 57.3 ps at FF against 55.55 ps, clock slew 84.0 ps at
TT) and electrical stay open, the rtl check fails as in record rtl-01,
the levels check failed because no sign-off run of the partition had yet
judged the partition GDS rebuilt in run top-35 (`make signoff-port` then
ended SIGNOFF PASS on it, 28 checks; the top's run was not repeated after
it), and the record check
failed on the moved power and setup figures. Recorded again with
`--only power,slack --record` (`runs/signoff.csv`), setup and hold took
the whole run's figures, but power read 203.9 mW there against the whole
run's 145.08 mW, a difference not explained yet. Static drop, power, the grid, the macros and the
function checks pass.

Before it, the top's last routed layout was run top-10, on the earlier
cell buses, whose whole sign-off run also ended SIGNOFF FAIL
(`runs/top-10.rst`). Since then the cell buses have been re-pipelined
without changing a cycle count (specification section 10.4, design
review DR-21 to DR-25), the bench checks the 8 cycles from a boundary to
the first cell in the transmit FIFO, and the top has been rebuilt on the
re-pipelined buses:

- Run top-17 leaves the ports unbuffered, since each MAC pin faces its
  partition's pin across the 2 um edge gap and the port buffers pulled
  every MAC net along it. That halved the global-route overflow of the
  placed top (101,952 to 52,070 tracks before extra iterations). Its
  clock trunk now gives each register clock gate a tap and a tree. After
  the tree, on estimated wires, it meets the partition pin window,
  insertion (581.0 ps), unscheduled skew (94.5 ps), the macro schedule
  (48 of 48 pins) and the port clock checks. Setup is -231.7 ps after
  the tree. Its global route did not converge.
- Run top-19 sets out the repair buffers that the write data's 512-bit
  broadcast stacked on the macros' pin edges, for 44,790 tracks of
  overflow placed and -165.9 ps of setup at SS with ideal clocks.

![cqf_port routed (run port-12)](runs/pictures/port-12-route.png)

The picture shows the routed partition of run port-12 (136.08 x 68.04 um),
with its MAC pins on the south edge, its cell-bus and schedule pins on the
north edge, and the M6 bands it leaves to the top.

Open:

- Top timing: the buffer manager chooses its candidate pairs per outcome,
  each bank laying its own popped state over its kept state, which took
  the placed top from -166.9 ps (run top-21) to -78.8 ps (run top-20).
  The worst placed path still runs from a bank's push index at the end of
  the spine into the pair choice at its centre. The routed figures of
  `signoff/pending` are those of run top-10.
- Top routing: the stock global route never ends, because under overflow
  the router drops one clock rule a round and starts its iterations again.
  The staged route mode (`TOP_ROUTE=staged`, run top-33) routes the clock
  nets first, alone, on M6 and M7: they route without overflow and keep
  every trunk rule. The signal nets then leave 3,155 tracks of overflow
  after three extra iterations, and detailed routing 9,343 violations
  after two (run top-36), against 4,877 and 18,053 with the free lists on
  their sides (run top-34, in the `make signoff` run), 6,130 and 17,926
  with every clock rule dropped (run top-32) and 68,652 for the earlier
  buses. Turned, each free list's M4 pins could leave their horizontal
  edge only by vias up to M5, and about 12,000 of run top-34's violations
  lay on those two edges; upright, 13 lie near them (record top-36). The
  overflow left lies in the link RAMs' band and over the south bank row,
  where the merged write bus's buffer trees to all sixteen bank macros
  cross on M6, the only horizontal layer over the macros; the violations
  lie on M2 and M3 in the rows beside the link RAMs and at the spine's
  west end. The floorplan trials of the spine (link RAMs west, east or
  at a lower density, routability-driven placement, a guide for the read
  mux; runs top-19 and top-22 to top-31) each raised the overflow or lost
  the bank read or the pair choice, and main keeps its floorplan.
- Top clock after routing: routed first on M6 and M7 and on its rules,
  the tree follows its plan at global route within 12 ps (run top-34's
  register taps at 382.1 to 441.8 ps against 374.4 to 429.8 ps planned),
  and routed hold is nearly met (-27.3 ps at FF). After detailed routing
  the north-west feed's run to `registers_8` took 171.9 ps against about
  106 ps planned, so that group launches 109 ps late; with the data
  path's own 1,158.8 ps this sets the worst setup, -459.8 ps. Without the
  trunk's rule (run top-32) the skew between groups had reached 405 ps.
  A trunk built without its rule, with repeaters every 90 um, reaches the
  partitions' pins only at 400 ps against 300 (run top-33).
- Top clock tree: routed, the partitions' pins see core_clk at 344.5 to
  352.6 ps against 290 to 310 ps, insertion reaches 673.8 ps against 595
  ps and unscheduled skew 137.7 ps against 100 ps, the partition's own
  tree starts at 194.9 ps, below the window's 200 ps, and 29 of 48 macro
  clock pins are within 20 ps of plan (run top-34, `make clock-tree` and
  `make skew-schedule`). On estimated wires after the tree the pins,
  insertion, skew and schedule were met (run top-27).
- Top drop is closed: sign-off read the current grid on the routed layout
  of run top-34 at 1.11% on VDD and 1.10% on VSS against 2.4% (2.53% and
  3.00% on the old grid of run top-10).
- Cell buses (DR-14): routed, 3 of 80 path sides are over their budget,
  the enqueue's top side of `u_port0`, `u_port2` and `u_port3` at up to
  810.0 ps against 722.1 ps (run top-34 with port-11); the partition side
  of every input is 108.9 to 172.8 ps against 277.8 ps (run port-10).
- Flat timing: with the partition's own SDC applied in every copy, setup
  -459.9 ps and hold -98.1 ps at SS and -76.5 ps at FF remain on the
  layouts of runs top-34 and port-11 (`make flat-timing`, record
  signoff-01); on the earlier buses setup was -1,446.4 ps (run flat-01).
- The rtl check fails on the re-pipelined top (2,055 registers and 584
  macro inputs of run top-34 not matched to the RTL), and the check itself
  is at fault: it passes on the top's synthesized database and fails once
  the floorplan's scan swap has replaced DFFHQN by SDFH, even on a copy
  with every SE tied low, whose function is the synthesized netlist's
  (record rtl-01, on the databases of run top-35). The item stands in
  `signoff/pending` as a `tool:` row (cqf_top:rtl). The stand-in is `make
  rtl-synth`, one of the own checks: sign-off's rtl check on the
  synthesized database (passes, 6 of 6) and the whole run's equiv of the
  final netlist against the synthesized one (passed in run top-34, and on
  run top-35's routed netlist, where the stand-in passed).
- The hand-off views were written from runs port-11 and top-34 of the
  `make signoff` run and checked there (`make handoff-check`, 63 of 63
  items; record signoff-01). The top's views carry its open misses.

Weaknesses known and not yet covered: the bench's run `init` starves one
bank of free cells (bank 2) in the buffer manager's choice after a pop,
and only because its free-list part comes first after power-on, where
allocation starts at bank 0 (a reset or traffic ahead of it would starve
another bank); the other banks' choice after a pop with no other bank
able is not exercised; the bench does not catch a walk
issued in the rotation cycle when only that mask is removed; the bench's
run `fill` holds and slows `core_clk` to reach states the 900 MHz grants
keep the receive FIFO from, which is outside the operating point; the
core reset registers `core_rst_q` and `core_rst_top_q` assert one edge
after the synchronizer, which no check observes. A mutant that loads
transmit slot 3 while it is free (commit `9d68151`) was proved equivalent
by the partition's mutant check in one run and left undecided, and so a
survivor, in another run on the same RTL. The check gives each proof
about a minute, so its verdict on this mutant can differ between runs.

The mutant checks pass at both levels on commit `47bde9f`: at the top
26 of 30 drawn mutants and 17 of 20 control mutants are caught, in the
partition 29 of 30 and 18 of 20 (`signoff --only mutants`, with the
directed runs). The survivors are a counter's bit 28, which no short run
reaches, a clock gate's inverted clock and a register file's read gate
held on at the top, the settle count and a reset handshake state of a
receive FIFO, the ring node's request synchroniser, and the buffer
manager's `init_word` below; no test has yet been written that catches
the others. The partition bench's run `tag_edge` now catches the mutant
that held `head_bin == tx_bin` true in the bin check, which the top-level
bench could not reach.

One survivor is equivalent, although the mutant check's own proof did
not finish. It inverts bit 2 of the next value of the buffer manager's
`init_word`, which changes the order in which the free lists are filled
at reset. After any reset the counter then runs 4, 1, 6, 3, 0, 5, 2, 7,
12 and so on to 31 in place of 0 to 31, so each list writes its 32 words
in another order, each exactly once and with the same data. The fill
ends, and `init_done` rises, in the same cycle as before, because the
counter reads 31 only in its last step. The lists are held clear and
unread until then, and the counter is not read outside the fill.

The transmit-reset count relies on the transmit side's hold lasting at
least 8 core cycles, so that every frame the MAC took before the reset
has been reported across the crossing. The transmit FIFO's reset
handshake keeps the hold for about 15 core cycles at least, but no
assertion checks it.

## Release 1.0

Release 1.0 is not signed off. It is commit `a63b4dc` for the design and
the flow, on which the `make signoff` run of 2026-12-23 (record
signoff-01, from a clean checkout) built both levels; later commits
change records and documents only. That run's verdicts:

| Level | Verdict | Layout |
|---|---|---|
| `cqf_port` | SIGNOFF PASS, 28 checks | run port-11 |
| `cqf_top` | SIGNOFF FAIL, 20 checks passed: rtl failed (and macros, ir and record on the project's stale records, since brought up to date); routing, DRC, LVS, slack, clocks and electrical open | run top-34, staged route mode |

`signoff run --release` was not run, since it asks both levels to pass.
The hand-off views were built from that run's databases by `make
handoff-port` and `make handoff-top TOP_ROUTE=staged`, the two halves of
`make handoff`; the top's GDS carries the router's 18,053 leftover
violations and cannot be taped out as it stands.

## Tools

The project needs these installed tools:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off: every check of `signoff/*.toml` |
| OpenROAD-flow-scripts, OpenROAD, Yosys | synthesis, floorplan, placement, clock trees, routing, GDS |
| OpenSTA (`sta`) | flat timing across both levels (`make flat-timing`) |
| Verilator | the testbench, through `signoff` |
| Icarus Verilog | the four-state reset check and the scan flush |
| rumur | the Murphi models (`make model`, outside CI) |
| Python 3 | the reference model, case generator, flow and check scripts |

Only `signoff` decides sign-off, and only its `SIGNOFF PASS` signs a level
off. The project's own scripts measure only what it does not: the scan
flush, the four-state reset check, flat timing, the clock trees across the
hierarchy, the skew schedule, the top's clock slews and port registers,
the hold-buffer and SLVT shares, and the partition's geometry. Where
`signoff` cannot serve the design, the item stays open in a `signoff/pending`
row whose reason starts with `tool:`, and the smallest own check stands in.
One such row stands: the top's rtl check fails on the scan-swapped netlist
whatever the scan flops' inputs (record rtl-01), and `make rtl-synth`
stands in by reading two `signoff` verdicts, the rtl check on the
synthesized database and the whole run's equiv of the final netlist
against it.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the four-state reset check with its bad case, every bench run on
the probed testbench with the design's assertions compiled in and the
boundary latency measured (`make bench-boundary`, with its bad case), the
partition's own bench (`make bench-port`, with its bad case), the
partition's flow
through global placement with its constraint, macro, supply, floorplan and
scan checks, the scan flush of its chains and on a cut chain, the
floorplan check on a partition with a pin moved (which must fail), and
`signoff run --early` on both levels. The top's early run reads the top
synthesized with the partition as a black box, on a view of the
partition's pins written from its RTL (`make early-top-blackbox`), so it
needs no partition flow. The steps run in five lanes side by side, with 4
threads for each flow step and each `signoff` run, and CI ends with a line
of the form `N passed, N failed`. From clean clones of commits `64fcb14`
and `deea09f`, confined to 4 cores, `.ci/run` passed all 10 steps in 22.6
and 25.1 minutes, against 21.1 minutes for the 9 steps before. On 4 cores
CI is bound by the processor, so the lanes gain only on more cores
(`runs/ci-02.rst`). From a clean clone of commit `0b1b8df` on all 15
cores of this machine, shared with two flow runs, it passed all 12 steps
in 16.1 minutes, the longest step being the top's function run (966 s).

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on each (the partition's beside the top's flow, once its views exist), then the own checks, with the total time in minutes |
| `make handoff` | each level's GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and a standalone SDC of each mode, under `build/handoff`; it needs the `TOP_ROUTE` that the top was built with (`make handoff TOP_ROUTE=staged` after `make signoff TOP_ROUTE=staged`), or it routes the top again in the other mode |
| `make handoff-check`, `make handoff-check-bad` | the hand-off views read back, and the check on an empty view and on swapped corners |
| `make port-final`, `make top-final` | a level through routing and GDS; each stage reruns when its inputs' content changes |
| `make top-final TOP_ROUTE=congested` | the top routed with its overflow kept and every clock rule dropped, two detailed-route iterations; the layout is not signed off |
| `make top-final TOP_ROUTE=staged` | the top's clock nets routed first, alone, on M6 and M7 and on the trunk's rule, then the signal nets with the trunk's tracks held back, the two joined, two detailed-route iterations; not signed off while overflow is left |
| `make port-eco`, `make top-eco` | the ECO on a routed level, which `port-final` and `top-final` finish from |
| `make eco-tight`, `make eco-bad` | the ECO on copies of the routed partition: with tightened margins, and on its two bad cases |
| `make own`, `make own-bad` | the own checks, and each on its bad input |
| `make rtl-synth`, `make rtl-synth-bad` | the stand-in for the top's rtl check (`signoff/pending`, cqf_top:rtl): sign-off's rtl check on the synthesized database, with the whole run's equiv verdict; and the same on a database with one register rewired, which must fail |
| `make skew-table`, `make skew-table-bad` | the skew schedule's achieved arrivals written into specification section 11.2 from `make skew-schedule`'s output, and the generator on a short and a malformed input |
| `make scan-flush`, `make xcheck` | the scan flush and the four-state reset check |
| `make model` | the Murphi models |

`python3 model/gen_cases.py` writes the bench's cases from the reference
model. `build/` may be a link to a folder outside the checkout.
