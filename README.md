# Cairns-CQF

Cairns-CQF is the cyclic queuing and forwarding engine of an eight-port 25G
TSN bridge, in ASAP7 at 900 MHz. Each port partition (`cqf_port`, hardened
once and placed eight times) matches received frames against its stream
table, polices each stream's bytes per cycle, assigns every frame to one of
three cycle bins of its egress port and packs it into 64-byte cells. The
top (`cqf_top`) stores the cells in a 128 KB buffer of 16 SRAM macros,
chains them into frames and bins through eight link RAMs and eight free
lists, rotates the bins at each port's cycle boundary and walks the
draining bin back to the egress partition, which sends it while its gate is
open.

![cqf_port routed (run port-08)](runs/pictures/port-08-route.png)

The picture shows the routed partition of run port-08 (136.08 x 68.04 um),
with its MAC pins on the south edge, its cell-bus and schedule pins on the
north edge, and the M6 bands it leaves to the top.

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

The die is 612.72 x 439.83 um. The partition is 136.08 x 68.04 um with
5,422 um2 of standard cells (34,268 cells, run port-08), and the top's own
logic takes 15,784 um2 (103,734 cells, run top-10) beside 40 macros: 16
buffer SRAMs, 8 link RAMs, 8 free lists and the 8 partitions.

## Targets and results

The table gives each target of the specification against what has been
measured. Function figures come from the bench, coverage and mutants.
Flow figures come from runs port-07 and port-08 (the partition, routed
and signed off) and top-10 (the top, routed and streamed, with its whole
sign-off run), whose records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Forwarded rate, sustained workload | at least 199 Gb/s | 199.52 Gb/s | bench run `workload` |
| Coverage, lines and branches | 90% | partition 99.27% / 97.98%, top 98.65% / 97.68% (commit `07f586e`) | `signoff --only coverage` |
| Mutants, all modules | 26 of 30 | partition 28, top 26 | `signoff --only mutants` |
| Mutants, control logic | 14 of 20 | partition 18, top 16 | `signoff --only mutants` |
| Partition setup at SS, routed | not negative | +30.1 ps inside, +18.2 ps on the cell bus's outputs | port-08, `signoff` |
| Partition hold, DRC, LVS, crossings | clean | pass (hold +1.3 ps at FF) | port-08, `signoff` |
| Top setup at SS | not negative | -1,446.5 ps on 7,288 endpoints routed (-961.3 ps after the tree), setup repair off | top-10, `signoff` |
| Partition size | 29,000 cells planned, at most 1.5 times that | 28,791 synthesized, 34,268 routed | port-08, `signoff` |
| Top's own logic | 80,000 cells planned, at most 1.5 times that | 79,081 cells synthesized without buffers, 103,734 routed | top-10, `signoff` |
| Partition outline | at most 9,259 um2 (136.08 x 68.04 um at RTL freeze) | 136.08 x 68.04 um, 61.6% routed | port-08, `signoff` |
| Top outline | at most 269,493 um2 (612.72 x 439.83 um at RTL freeze) | 612.72 x 439.83 um | top-10, `signoff` |
| core_clk, partition pin to sinks | 200 to 240 ps | 222.8 ps | port-08, `signoff` |
| core_clk, partition pins | 290 to 310 ps | 355.7 to 445.6 ps; pin to sinks 200.9 to 265.4 ps | top-10 routed, `make clock-tree` |
| core_clk insertion, any sink | at most 595 ps | 913.1 ps, unscheduled skew 517.6 ps | top-10 routed, `make clock-tree` |
| Macro clock pins, scheduled | -80 ps, within 20 ps | 0 of 48 within 20 ps, -39.9 to +47.3 ps | top-10 routed, `make skew-schedule` |
| Port clocks in a partition | 350 ps, 80 ps skew | rx 106.3 / 5.0 ps, tx 74.8 / 7.6 ps | port-07, `make port-clocks` |
| Hold buffers | under 10% of cell area | partition 8.33%, top 3.78% | port-08, top-10 routed, `make hold-buffers` |
| SLVT share | at most 35% of cells | partition 13.8%, top 17.1%, whole design 14.8% | port-08, top-10 routed, `make slvt-share` |
| M6 left to the top | a third of the tracks | 320 of 1,063 (30.1%) in the abstract | port-08, `make geometry` |
| Channels between partitions | at most 12 um | 8.1, 7.9, 8.1 um | top-07 floorplan |
| Four-state reset check | no control output unknown | 0 of 11, 0 of 142 | `make xcheck` |
| Scan chains | every chain flushes | the routed partition's 4 chains and the routed top's 3 pass | port-08, top-10, `make scan-flush` on the routed databases |
| Murphi models | each under 5 minutes | 229 s and 230 s, no error | `make model` |
| Flat timing, both levels | not negative | setup -1,446.4 ps, hold -603.7 ps at SS (routed) | top-10, `make flat-timing` |
| Cell-bus paths (DR-14) | partition side 25%, top side 65% | 27 of 80 sides over | top-10, `make cell-bus` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | port-08, `signoff` |
| Top routing, GDS, sign-off | SIGNOFF PASS | routed with 68,652 violations after two detailed iterations (45,603 tracks of global-route overflow) and streamed; whole sign-off run made, every miss in `signoff/pending` | top-10, `signoff` |

## Status

The partition is signed off: on the layout of run port-08, with the RTL
of commit `3c2ea74`, `signoff run signoff/cqf_port.toml` ended SIGNOFF
PASS with 26 checks passed, timing at every corner, gate-level
simulation, DRC, LVS, drop and mutants among them (`runs/port-08.rst`).
The top is not signed off.

The top (run top-10, on the RTL of commit `3c2ea74`) has been placed,
its clock tree built and routed on the partition's views, and streamed
to GDS with the signed-off partition merged (the picture below). Global
routing leaves 45,603 tracks of overflow, and detailed routing 68,652
violations after two iterations. Its whole sign-off run passes bench,
design, structure, equiv, placement, coverage, crossings, gate-level
simulation, mutants, grid, power, parasitics and corners, and the rtl
check now pairs every register, and the levels check finds the
partition's run passed on the same GDS and RTL. Size, electrical, slack,
clocks, the partition's LEF, drop, routing, DRC and LVS stand open in
`signoff/pending` (`runs/top-10.rst`); routing, DRC and LVS fail on the
router's leftover violations, 1,140 LVS shorts among them. The run ended
SIGNOFF FAIL, because the rows for clocks, the LEF, drop, routing, DRC,
LVS and the rtl check's removal were written while it ran.

![cqf_top routed (run top-10)](runs/pictures/top-10-route.png)

The picture is the flow's final view of run top-10, scaled down. The
white crosses are the detailed router's violations, most of them along
the spine between the bank rows, in the west column and at the
partitions' pins.

Open:

- Top timing: setup -1,446.5 ps at SS on 7,288 endpoints, from the
  enqueue grant through the write mux into the write data registers,
  with setup repair off at the top; hold -166.8 ps on the write data
  registers' scan paths; slew over its limit on 5,551 pins.
- Top clock tree: the partitions' pins see core_clk at 355.7 to 445.6 ps
  against the 290 to 310 ps window, insertion reaches 913.1 ps against
  595 ps, and no macro clock pin is within 20 ps of its scheduled -80 ps.
- Cell buses (DR-14): 27 of 80 path sides are over their budget. The
  partition's hold repair puts buffers of about 500 to 600 ps at its
  input pins, and the top's far wires run unbuffered.
- The partition's
  abstract, which leaves 30.1% of its M6 tracks to the top against a
  third. Flat timing needs exceptions of its own for the partitions'
  crossings, which the top's SDC does not see.
- Top drop: 2.53% on VDD and 3.00% on VSS against 2.4% (static, both
  at register clock leaves); the flow's own analysis
  reads 11.65% on VDD. The macros' power from the workload (0.165 to
  0.20 mW each) is well inside the supply budget (DR-15).
- Top routing: the detailed router leaves 68,652 violations after two
  iterations, which DRC and LVS see.
- The top was built on the partition's views after its tree; their LEF
  differs from the routed partition's in its threshold-voltage
  obstructions, which the macros check finds.

Weaknesses known and not yet covered: the bench does not catch a walk
issued in the rotation cycle when only that mask is removed; the bench's
run `fill` holds and slows `core_clk` to reach states the 900 MHz grants
keep the receive FIFO from, which is outside the operating point; the
core reset registers `core_rst_q` and `core_rst_top_q` assert one edge
after the synchronizer, which no check observes. A mutant that loads
transmit slot 3 while it is free (commit `9d68151`) was proved equivalent
by the partition's mutant check in one run and left undecided, and so a
survivor, in another run on the same RTL. The check gives each proof
about a minute, so its verdict on this mutant can differ between runs.

Two mutants of the current RTL survive, and the bench cannot show either.
The first inverts bit 2 of the next value of the buffer manager's
`init_word`, which changes the order in which the free lists are filled
at reset. After any reset the counter then runs 4, 1, 6, 3, 0, 5, 2, 7,
12 and so on to 31 in place of 0 to 31, so each list writes its 32 words
in another order, each exactly once and with the same data. The fill
ends, and `init_done` rises, in the same cycle as before, because the
counter reads 31 only in its last step. The lists are held clear and
unread until then, and the counter is not read outside the fill. The
mutant is therefore equivalent, although the mutant check's own proof
did not finish.

The second holds `head_bin == tx_bin` true in the partition's bin check,
so no frame is dropped by it. It survives at both levels because the top
never sends a first cell with another tag than the draining bin or the
previous one. The top tags each cell with its port's draining bin when
the cell is issued, issues a first cell only while the port runs and
outside its boundary-compare and rotation cycles, and moves the draining
bin on by one at each boundary. The only other change, to START_INDEX at
the first boundary after a commit, reaches the partition at least two
cycles after the last first cell issued before the commit has been
captured, and the partition retags every waiting cell at that change.
DROP_TAG therefore stays 0 with the real top, and the bench, which drives
the partitions only through the top, cannot reach this mutant. This is
argued from the RTL and not proved. A bench that drives `cqf_port` on its
own with a stale tag would reach it.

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
hierarchy, the skew schedule, the hold-buffer and SLVT shares, and the
partition's geometry.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the four-state reset check with its bad case, the partition's flow
through global placement with its constraint, macro, supply, floorplan and
scan checks, the scan flush of its chains and on a cut chain, the
floorplan check on a partition with a pin moved (which must fail), and
`signoff run --early` on the partition. It ends with a line of the form
`N passed, N failed`. The top's early run is not in CI, since its views
now come from the routed partition.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on each (partition first), then the own checks |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each mode, under `build/handoff` |
| `make port-final`, `make top-final` | a level through routing and GDS; each stage reruns when its inputs' content changes |
| `make port-eco`, `make top-eco` | the ECO on a routed level, which `port-final` and `top-final` finish from |
| `make eco-tight`, `make eco-bad` | the ECO on copies of the routed partition: with tightened margins, and on its two bad cases |
| `make own`, `make own-bad` | the own checks, and each on its bad input |
| `make scan-flush`, `make xcheck` | the scan flush and the four-state reset check |
| `make model` | the Murphi models |

`python3 model/gen_cases.py` writes the bench's cases from the reference
model. `build/` may be a link to a folder outside the checkout.
