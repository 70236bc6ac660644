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

The die is now 612.72 x 439.83 um, the partition 136.08 x 68.04 um with
5,427 um2 of standard cells (35,004 cells, run port-06), and the top's own
logic 13,910 um2 (90,239 cells after placement, run top-07) beside 40
macros.

## Targets and results

The table gives each target of the specification against what has been
measured. Function figures come from the bench, coverage and mutants at
the freeze. Flow figures come from runs port-06 (the partition, routed and
run through `signoff` twice), top-07 and top-09 (the top on the routed
partition's views, through the tree and global routing), whose records
are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Forwarded rate, sustained workload | at least 199 Gb/s | 199.52 Gb/s | bench run `workload` |
| Coverage, lines and branches | 90% | partition 99.27% / 97.98%, top 98.65% / 97.68% (commit `07f586e`) | `signoff --only coverage` |
| Mutants, all modules | 26 of 30 | partition 28, top 26 | `signoff --only mutants` |
| Mutants, control logic | 14 of 20 | partition 18, top 16 | `signoff --only mutants` |
| Partition setup at SS, routed | not negative | +30.1 ps inside, +18.2 ps on the cell bus's outputs | port-08, `signoff` |
| Partition hold, DRC, LVS, crossings | clean | pass (hold +1.3 ps at FF) | port-08, `signoff` |
| Top setup at SS | not negative | -1,083.9 ps after the tree, -1,326.5 ps at global route, setup repair off | top-09 |
| Partition size | about 22,000 cells (estimate) | 28,791 synthesized, 34,268 routed | port-08, `signoff` |
| Top's own logic | about 18,000 cells (estimate) | 72,780 cells synthesized without buffers (54,000 at most), 97,841 after the tree | `signoff --only size`, top-09 |
| Partition outline | twice as wide as deep, 54% | 136.08 x 68.04 um, 61.6% routed | port-08, `signoff` |
| core_clk, partition pin to sinks | 200 to 240 ps | 222.8 ps | port-08, `signoff` |
| core_clk, partition pins | 290 to 310 ps | 337.1 to 459.6 ps; pin to sinks 198.9 to 266.8 ps | top-09 routed, `make clock-tree` |
| core_clk insertion, any sink | at most 595 ps | 710.2 ps, unscheduled skew 174.2 ps | top-09 routed, `make clock-tree` |
| Macro clock pins, scheduled | -80 ps, within 20 ps | 14 of 48 within 20 ps, -73.6 to +15.2 ps | top-09 routed, `make skew-schedule` |
| Port clocks in a partition | 350 ps, 80 ps skew | rx 106.3 / 5.0 ps, tx 74.8 / 7.6 ps | port-07, `make port-clocks` |
| Hold buffers | under 10% of cell area | partition 7.98%, top 4.21% after the tree | port-06, top-09, `make hold-buffers` |
| SLVT share | at most 35% of cells | partition 14.8%, top 18.6% after the tree | port-06, top-09, `make slvt-share` |
| M6 left to the top | a third of the tracks | 320 of 1,063 (30.1%) | port-06, `make geometry` |
| Channels between partitions | at most 12 um | 8.1, 7.9, 8.1 um | top-07 floorplan |
| Four-state reset check | no control output unknown | 0 of 11, 0 of 142 | `make xcheck` |
| Scan chains | every chain flushes | the routed partition's 4 chains and the placed top's 3 pass | port-06, top-09, `make scan-flush` |
| Murphi models | each under 5 minutes | 229 s and 230 s, no error | `make model` |
| Flat timing, both levels | not negative | setup -1,394.1 ps, hold -619.6 ps at SS (routed) | top-09, `make flat-timing` |
| Top routing, GDS, sign-off | SIGNOFF PASS | routed with 65,877 violations after two detailed iterations (40,434 tracks of global-route overflow) and streamed; no whole sign-off run yet | top-09 |

## Status

The partition is signed off: on the layout of run port-08, with the RTL
of commit `3c2ea74`, `signoff run signoff/cqf_port.toml` ended SIGNOFF
PASS with 26 checks passed, timing at every corner, gate-level
simulation, DRC, LVS, drop and mutants among them (`runs/port-08.rst`).
The top is not signed off.

The top (run top-09) has been placed, its clock tree built and its global
routing done on the routed partition's views, with every free list's pins
centred on M5 tracks. Global routing leaves 40,434 tracks of overflow.
Detailed routing passed without the DRT-0255 stop of run top-07 and left
65,877 violations after two iterations, and the top was streamed to GDS
(the picture below). `make handoff` wrote both levels' views (GDS, LEF,
Liberty for each corner in a session of its own, netlist, SPEF and the
SDC of each mode). A whole sign-off run on the routed top was cut off in
its DRC check when its machine stopped (`runs/top-09.rst`, section 5):
of the checks that had ended, lock, design, bench, structure, coverage,
equiv, crossings, gatesim, mutants and the layout checks passed, and
size, rtl, electrical and slack failed. Partial runs on
the routed top pass placement, grid, macros, parasitics and corners, and
fail slack (setup -1,394.1 ps at SS on 6,082 endpoints, hold -62.2 ps at
SS and -100.2 ps at FF) and electrical (slew over its limit on 4,791 pins
at SS); both stand in `signoff/pending` (`runs/top-09.rst`).

![cqf_top routed (run top-09)](runs/pictures/top-09-route.png)

The picture is the flow's final view of run top-09, scaled down. The
white crosses are the detailed router's violations, most of them along
the spine between the bank rows, where the cell buses and free-list
pins meet.

On the netlist of run top-07 after its tree, `signoff run --only logic`
and `--only gatesim` gave: structure, equiv and crossings pass (crossings
once `ring_rst_q` joined the ring reset's entry), gate-level simulation
passes 20 of 20 on the synthesized and placed netlists, size fails with
72,780 cells against 54,000, and rtl fails on names (below). Both misses
stand in `signoff/pending`.

Open:

- Top sign-off: a whole `signoff run signoff/cqf_top.toml` on the routed
  top, and the own checks on it. The
  flow's own drop analysis in the final report reads 13.7% on VDD and
  23.2% on VSS, against 2% at the top.
- Top rtl check: on the netlist of run top-07, 107 registers and 64
  macro inputs were paired wrongly or not at all, since synthesis turned
  the queue manager's unpacked `head` array into two memory words that
  the check names per port. Commit `9714699` packs the arrays; on its
  synthesized netlist the rtl check passed 6 of 6 with nothing unproved.
  No layout has been built from it yet.
- Top setup: -1,083.9 ps after the tree and -1,326.5 ps at global route
  (run top-09), with setup repair off. Placed at SS before repair, the
  restructuring of commit `7ea87d8` gave -651.0 ps on 5,068 endpoints
  against -983.8 ps on 4,824 for the RTL of run top-09; its bench passes
  30 of 30 with every output equal, and its mutants meet both bars (26 of
  30, 14 of 20). Its worst path is then `enq_ready` through the write mux
  into `write_data_q`.
- Top clock tree: on the routed top of run top-09 the partitions' pins
  see core_clk at 337.1 to 459.6 ps against the 290 to 310 ps window, and
  insertion reaches 710.2 ps against 595 ps (`signoff/pending`).
- The top's cell count (72,780 against 54,000) and the partition's
  abstract, which leaves 30.1% of its M6 tracks to the top against a
  third. Flat timing needs exceptions of its own for the partitions'
  crossings, which the top's SDC does not see.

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
| `make own`, `make own-bad` | the own checks, and each on its bad input |
| `make scan-flush`, `make xcheck` | the scan flush and the four-state reset check |
| `make model` | the Murphi models |

`python3 model/gen_cases.py` writes the bench's cases from the reference
model. `build/` may be a link to a folder outside the checkout.
