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

![cqf_top routed in the staged route mode (run top-41, not signed off)](runs/pictures/top-41-route.png)

The picture is the flow's final picture of run top-41 (commit `66fee60`,
record top-41), scaled down: the top routed in the staged route mode on
the RTL of commit `3a04c46`, with the eight partitions in two rows, the
two bank rows between them and the link RAMs and free lists upright in
the spine. The white marks are the 9,742 violations that the detailed
router left after two iterations, along the spine's west end and in two
bands across its centre. The layout is not signed off.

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
- Commit `b044797` repairs two functions that directed runs showed
  failing (bench runs `restart_hold` and `commit_hold`, `restart_cut` and
  `commit_cut` once the reference model kept the frames appended during a
  stop in their bin, and the partition bench's `budget_pause`): at the
  first boundary after a stop or a commit only the cells that the old
  draining bin held at the stop go ahead of the new draining bin, and the
  frames appended to it during the stop keep their cycle (specification
  section 5.2); a frame whose VLAN tag comes after the second receive
  boundary is checked against its own stream's count of its own cycle,
  since every entry's count is kept aside (section 2.1).
- Commit `3a04c46` repairs a stopped port's draining bin
  that counted one cell too many when an append to it and a walk step of
  the port's begun frame fell in one core cycle (bench runs
  `stop_append_move` and `stop_append_same`, which failed with a frame
  sent early and cut, cells freed twice and OVERRUN_CELLS at 2): the bin's
  count then takes both, and where the step reads the bin's last cell the
  appended frame gives the bin's head (specification section 5.2).

The die is 612.72 x 439.83 um. The partition is 136.08 x 68.04 um with
5,610 um2 of standard cells (35,677 cells, run port-13), and the top's own
logic takes 18,104 um2 (109,957 cells without fill and tap cells, run
top-41) beside 40 macros: 16
buffer SRAMs, 8 link RAMs, 8 free lists and the 8 partitions.

## Targets and results

The table gives each target of the specification against what has been
measured. Function figures come from the bench, coverage and mutants.
Flow figures come from run port-13 (the partition on the RTL of commit
`b044797`, routed and signed off, and signed off again on the RTL of
commit `3a04c46`, which changes only the top, and rebuilt from an empty
build folder with the same result), run top-41 (the top on the same RTL
with the flow of commit `66fee60`, routed in the staged route mode, with
sign-off's slack and electrical checks and the own checks) and run top-40
(the flow of commit `42be2c7`, with its whole sign-off run), with earlier
runs where a figure was not measured again; their records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Forwarded rate, sustained workload | at least 199 Gb/s | 199.52 Gb/s | bench run `workload` |
| Coverage, lines and branches | 90% | partition 99.3% / 97.8%, top 97.8% / 96.6% (commit `42be2c7`; the top's again on commit `69567e1`) | `signoff --only coverage` |
| Mutants, all modules | 26 of 30 | partition 29, top 26 (commit `42be2c7`; the top's again on commit `69567e1`) | `signoff --only mutants` |
| Mutants, control logic | 14 of 20 | partition 18, top 17 (commit `42be2c7`; the top's again on commit `69567e1`) | `signoff --only mutants` |
| Partition setup at SS, routed | not negative | +26.6 ps inside, +18.6 ps on the cell bus's outputs | port-13, `signoff` |
| Partition hold, DRC, LVS, crossings | clean | pass (hold +1.1 ps at FF) | port-13, `signoff` |
| Top setup at SS | not negative | -349.3 ps routed at sign-off on 3,029 of 37,651 endpoints (TNS -269.3 ns; the link RAM's walk count into the read gate of bank 7), -121.9 ps at TT on 137, -30.7 ps at FF on 19; -251.8 ps after the tree and -254.7 ps at global route; run top-40 -281.3 ps, run top-36 -367.0 ps at sign-off; -79.3 ps placed with ideal clocks (run top-32) | top-41 `signoff` slack and route stage; top-40; top-36; top-32 |
| Top hold, routed | not negative | -27.1 ps at SS on 12 endpoints and -21.7 ps at TT on 17 (scan hops into `u_buffer/write_select_q`), -32.8 ps at FF on 220 (`u_buffer/read_here` into the buffer macros' addresses); run top-40 -13.2 ps at SS, run top-36 -35.3 ps at FF | top-41 `signoff` slack; top-40; top-36 |
| Partition size | 29,000 cells planned, at most 1.5 times that | 30,105 synthesized, 35,677 routed | port-13, `signoff` |
| Top's own logic | 80,000 cells planned, at most 1.5 times that | 76,210 cells synthesized without buffers, 101,077 placed; on the earlier buses 79,081 synthesized and 103,734 routed | top-16 netlist (`make unit-cells`), top-19; top-10 `signoff` |
| Partition outline | at most 9,259 um2 (136.08 x 68.04 um at RTL freeze) | 136.08 x 68.04 um, 5,610 um2 of cells routed | port-13, `signoff` |
| Top outline | at most 269,493 um2 (612.72 x 439.83 um at RTL freeze) | 612.72 x 439.83 um | top-10, `signoff` |
| core_clk, partition pin to sinks | 200 to 240 ps | 222.3 ps mean at SS | port-10, `signoff` |
| core_clk, partition pins | 290 to 310 ps | routed 339.7 to 357.7 ps; pin to sinks 200.3 to 229.0 ps; 321.7 to 322.4 ps after the tree on estimated wires, 297.8 to 298.5 ps on run top-27's tree; run top-40 routed 335.5 to 339.6 ps | top-41 `make clock-tree` and tree stage; top-40; top-27 |
| core_clk insertion, any sink | at most 595 ps | routed 604.5 ps, not met, and unscheduled skew 83.6 ps, met; the top's registers -41.7 to +41.9 ps from the partitions' mean against 25 ps; run top-40 588.4 ps and 94.3 ps | top-41 `make clock-tree`; top-40 |
| Macro clock pins, scheduled | -80 ps, within 20 ps | routed 23 of 48 within 20 ps, -102.9 to -18.9 ps at SS (-85.0 to +19.3 ps at FF): the buffer macros of banks 0 to 3 up to 61.1 ps late, ten free-list and seven link-RAM pins late or early by 20.1 to 28.7 ps (specification section 11.2), where the global routes' estimate had every gate within -2.8 to +16.2 ps of its target; run top-40 22 of 48, run top-36 32 of 48 | top-41 `make skew-schedule` and route stage; top-40; top-36 |
| Top clocks at ports, clock slew at TT | 55.6 ps of the mean, at most 60 ps | routed, by the own check: the top's port registers within 20.5 ps of their mean at SS and the registers at the partitions' pins within 50.2 ps; clock slew at TT 123.7 ps on three pins (`u_dequeue/deq_valid[6]`); sign-off's clocks check did not report on this layout; on run top-40 port skew 15.4 ps at SS and clock slew 66.5 ps on two pins | top-41 `make top-clocks`; top-40 `signoff` clocks |
| Top static drop | 2.4% per rail at the top | 1.29% (9.00 mV) at worst, routed | top-40 `signoff` ir |
| Port clocks in a partition | 350 ps, 80 ps skew | rx 106.8 / 6.5 ps, tx 75.3 / 6.8 ps | port-13, `make port-clocks` |
| Hold buffers | under 10% of cell area | partition 8.28%, top 0.97%, routed | port-13, top-41, `make hold-buffers` |
| SLVT share | at most 35% of cells | partition 13.9%, top 18.4%, whole design 15.2%, routed | port-13, top-41, `make slvt-share` |
| M6 left to the top | a third of the tracks | 360 of 1,063 (33.9%) in the abstract | port-13, `make geometry` |
| Channels between partitions | at most 12 um | 8.1, 7.9, 8.1 um | top-41, `make geometry` |
| Four-state reset check | no control output unknown | 0 of 11, 0 of 142 | `make xcheck` |
| Scan chains | every chain flushes | every chain of both routed databases passes: the partition's 4 chains on run port-13 (6,933, 675, 109 and 142 flops) and the top's 3 on run top-40 (6,500, 6,500 and 142) | port-13, top-40, `make scan-flush-port` and `make scan-flush-top` on the final databases (`make scan-flush`, one of `make signoff`'s own checks) |
| Murphi models | each under 5 minutes | 229 s and 230 s, no error | `make model` |
| Flat timing, both levels | not negative | routed setup -349.3 ps at SS, hold -27.1 ps at SS and -32.8 ps at FF (the buffer macros' addresses), with the partition's own SDC in every copy; run top-40 -281.3 ps, -18.7 ps and -26.4 ps | top-41 with port-13, `make flat-timing`; top-40 |
| Cell-bus paths (DR-14) | partition side 25%, top side 65% | 1 of 80 sides over: the top side of `u_port3`'s enqueue at 725.4 ps against 722.1 ps; run top-40 `u_port2`'s at 734.1 ps | top-41 with port-13, `make cell-bus`; top-40 |
| RTL to the top's final netlist | every register and macro input proved | `signoff` rtl passes, 6 of 6 items, on run top-41's final netlist; on runs top-39 and top-40 it failed 4 of 6, its pairing by name leaving registers of unchanged modules without a partner | top-41, top-40, `signoff` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, on the RTL of commit `3a04c46`; 27 checks and the record written on commit `b044797` | port-13, `signoff` |
| Runs repeat at a pinned thread count | the same figures | run top-35, built again from an empty build folder at 8 threads, repeated run top-34 to the last count: placed area, timing after the tree and at global route, 4,877 tracks of overflow, 61,055 and 18,053 detailed-route violations, the extracted timing | top-35 |
| `make signoff` from a clean checkout | under 5 hours on this machine | about 5 h 41: 88 minutes to the top's tree, then 253 minutes from the top's route in a later start (route 1 h 58, the top's sign-off run 1 h 29, own checks 25 minutes); not met | signoff-01 |
| Boundary to first cell in the transmit FIFO | at most 8 core cycles without contention | 8 cycles on 32 bins | bench run `boundary`, `make bench-boundary` |
| Cell-bus inputs, partition side (DR-14) | at most 277.8 ps | 121.0 to 185.2 ps | port-13 routed, `make port-inputs` |
| Top routing, GDS, sign-off | SIGNOFF PASS | not judged whole on run top-41: in the staged route mode the clock nets route alone without overflow and keep every rule, the signal nets then leave 5,327 tracks of overflow after three extra iterations (M4 2,384, M6 2,297), and detailed routing leaves 9,742 violations after two iterations (1,370 shorts in the router's report); GDS streamed with run port-13's partition merged; run top-40's whole sign-off run ended SIGNOFF FAIL with 21 checks passed (4,913 tracks, 10,778 violations, 1,540 shorts at sign-off, 805 in LVS); run top-36 3,155 tracks and 9,343 violations | top-41 route stage; top-40 `signoff`; top-36 |

## Status

The partition is signed off: on the layout of run port-13, built on the
RTL of commit `b044797`, `signoff run signoff/cqf_port.toml --record`
ended SIGNOFF PASS with 27 checks passed, timing at every corner,
gate-level simulation, DRC, LVS, drop and mutants among them, and wrote
its figures to `runs/signoff.csv` (`runs/port-13.rst`). On the RTL of
commit `3a04c46`, which changes only the top, `make signoff-port` on the
same layout ended SIGNOFF PASS with 28 checks passed. Its cell-bus
inputs carry their hold delay behind the input buffer, its MAC ports
count from its clock pin, so that it pads its own MAC inputs for hold,
and its M6 bands leave 360 of 1,063 tracks to the top.

![cqf_port routed (run port-13)](runs/pictures/port-13-route.png)

The picture shows the routed partition of run port-13 (136.08 x 68.04 um),
with its MAC pins on the south edge, its cell-bus and schedule pins on the
north edge, and the M6 bands it leaves to the top.

The top is not signed off. Run top-41 built it on the RTL of commit
`3a04c46` with the register feeds of commit `42be2c7` and the flow of
commit `66fee60`, from synthesis to GDS in the staged route mode
(`runs/top-41.rst`). Against run top-40 the flow places at a density of
0.48, brings the macros' clock gates to their targets again on the
routed clock nets, and repairs slew and capacitance with 20% margins
before the signal nets are routed. The top was placed and its tree built
on the partition's views after its tree, with the routed partition's
clock figure, so a build from a clean checkout can differ from it from
placement on. Sign-off's slack and electrical checks were run on it
(`signoff run --only slack,electrical,clocks,lvs`, which ended on a lack
of memory before it reported clocks and lvs); its whole sign-off run was
started and had not ended when this was written, so the top's routing,
DRC and LVS on this layout are read from the router's report only. Open,
each in `signoff/pending` with its figure:

- Routing, DRC and LVS: the clock nets route alone on M6 and M7 without
  overflow and keep every rule; the signal nets then leave 5,327 tracks
  of overflow after three extra iterations (M4 2,384, M6 2,297), most of
  it on nets of `u_buffer` in the spine's centre and over the south bank
  row, and detailed routing 9,742 violations after two iterations (1,370
  shorts in the router's report), in the spine's west end and across its
  centre. Run top-40 left 4,913 tracks and 10,778 violations (1,540
  shorts and 805 LVS shorts at sign-off), run top-36 3,155 tracks and
  9,343 violations.
- Setup: -349.3 ps at SS on 3,029 endpoints, from the link RAM's walk
  count into the read gate of bank 7, -121.9 ps at TT and -30.7 ps at
  FF. The placement started 70 ps worse than run top-40's (-329.3
  against -258.9 ps with ideal clocks) and the tree 66.6 ps worse. Run
  top-40 read -281.3 ps and run top-36 -367.0 ps.
- Hold: -27.1 ps at SS and -21.7 ps at TT (scan hops into
  `u_buffer/write_select_q`) and -32.8 ps at FF on 220 endpoints
  (`u_buffer/read_here` into the buffer macros' addresses), against
  -13.2 ps at SS on run top-40 and -35.3 ps at FF on run top-36.
- Electrical: 6 of 13 items pass; slew over its limit on 182 pins at SS,
  73 at TT and 69 at FF (worst the input of a macro tap on its feed,
  0.524 ns), where run top-40 had 1,493 at SS and run top-36 1,224;
  capacitance passes; the top's ports are left unbuffered, since each
  MAC pin faces its partition's pin across the 2 um edge gap.
- Clocks: sign-off's clocks check was not reported on this layout. The
  own check reads the top's port registers within 20.5 ps of their mean
  at SS and the registers at the partitions' pins within 50.2 ps (at
  most 55.6 ps), and clock slew at TT of 123.7 ps on three pins
  (`u_dequeue/deq_valid[6]`); on run top-40 sign-off read port skew
  15.4 ps at SS and clock slew 66.5 ps on two pins.
- The clock tree and schedule across both levels, read by the own checks
  on the routed top: unscheduled skew (83.6 ps) is met, but insertion
  (604.5 ps) is not, the partitions' pins see core_clk at 339.7 to
  357.7 ps against 290 to 310 ps, the top's registers lie -41.7 to
  +41.9 ps from the partitions' mean against 25 ps, and 23 of 48 macro
  clock pins are within 20 ps of plan. The staged route's balance step
  had every macro gate within -2.8 to +16.2 ps of its target on the
  global routes; once routed and extracted, the buffer macros of banks 0
  to 3 came 46 to 61 ps late. One cell-bus side, the top side of
  `u_port3`'s enqueue, is 3.3 ps over its budget.
- The partition's abstract: sign-off's macros check fails 18 of 19 items,
  since the top was laid out on the partition's LEF written after its
  tree, whose threshold-implant obstructions (LVTN, LVTP, SLVTN, SLVTP)
  differ from the routed partition's; the routing obstructions are the
  same.

Against the figures stated before the repairs of commit `b044797` (run
top-36), run top-41 is better in slew (182 pins at SS against 1,224, and
6 of 13 electrical items against 4), in setup at SS (-349.3 against
-367.0 ps) and in hold at the worst corner (-32.8 against -35.3 ps at
FF), and worse in detailed-route violations (9,742 against 9,343),
global-route overflow (5,327 against 3,155 tracks) and the macro clock
schedule (23 against 32 of 48 pins); its sign-off shorts and LVS shorts
were not measured. Against run top-40 it is better in slew, router
violations and the schedule by one pin, and worse in overflow, setup
(-349.3 against -281.3 ps) and hold (-32.8 against -13.2 ps). Those
misses stand in the pending rows.

The hand-off views were written from runs port-13 and top-40 (`make
handoff TOP_ROUTE=staged`) and checked (`make handoff-check`, 63 of 63
items). `make signoff` has not been run from a clean checkout since the
run of record signoff-01.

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
The staged route's clock step counts overflow markers only, and did not
stop when the router dropped the rule of one core clock feed
(`clknet_core_clk_feed_registers_south_east`, GRT-0273, runs top-37 and
top-38).

The reference model takes a stop at the time of its control step, about 45 ns before
the ring write lands, and treats a frame that it moved one bin later as
if the top had moved it too, which does not hold across a stop for a
frame spanning more than a cycle; no run has such a frame.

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
No such row stands now. The top's rtl check, which pairs registers by
name, failed on runs top-39 and top-40 for registers of unchanged modules
left without a partner, and stood open in the row cqf_top:rtl; on run
top-41's final netlist it passed 6 of 6 items, and the row is removed.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the four-state reset check with its bad case, every bench run on
the probed testbench with the design's assertions compiled in and the
boundary latency measured (`make bench-boundary`, with its bad case), run
`reset_laps` on that testbench built with the reset of the free lists' pop
pointers removed, which must fail (`make bench-laps-bad`), the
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
From a clean clone of commit `69567e1` on the same 15 cores, unshared,
it passed all 15 steps in 17.0 minutes (top's function run 1,022 s).

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on each (the partition's beside the top's flow, once its views exist), then the own checks, with the total time in minutes |
| `make handoff` | each level's GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and a standalone SDC of each mode, under `build/handoff`; it needs the `TOP_ROUTE` that the top was built with (`make handoff TOP_ROUTE=staged` after `make signoff TOP_ROUTE=staged`), or it routes the top again in the other mode |
| `make handoff-check`, `make handoff-check-bad` | the hand-off views read back, and the check on an empty view and on swapped corners |
| `make port-final`, `make top-final` | a level through routing and GDS; each stage reruns when its inputs' content changes |
| `make top-final TOP_ROUTE=congested` | the top routed with its overflow kept and every clock rule dropped, two detailed-route iterations; the layout is not signed off |
| `make top-final TOP_ROUTE=staged` | the top's clock nets routed first, alone, on M6 and M7 and on the trunk's rule, and the macros' clock gates brought to their targets again on those routes; slew and capacitance repaired with 20% margins; the clock nets routed again alone, then the signal nets with the ring clock's tree, the two joined, two detailed-route iterations; not signed off while overflow is left |
| `make port-eco`, `make top-eco` | the ECO on a routed level, which `port-final` and `top-final` finish from |
| `make eco-tight`, `make eco-bad` | the ECO on copies of the routed partition: with tightened margins, and on its two bad cases |
| `make own`, `make own-bad` | the own checks, and each on its bad input |
| `make skew-table`, `make skew-table-bad` | the skew schedule's achieved arrivals written into specification section 11.2 from `make skew-schedule`'s output, and the generator on a short and a malformed input |
| `make scan-flush`, `make xcheck` | the scan flush and the four-state reset check |
| `make model` | the Murphi models |

`python3 model/gen_cases.py` writes the bench's cases from the reference
model. `build/` may be a link to a folder outside the checkout.
