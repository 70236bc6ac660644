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

![cqf_top after placement (run top-03)](runs/pictures/top-03-place.png)

The picture shows run top-03: the eight partitions along the north and
south edges, the bank macros in pairs facing their channels, the link RAMs
and free lists along the spine, and the top's logic drawn towards the west
column and the spine.

The design is described in `doc/specification.rst` (the datasheet, with
floorplan, clocking and the derived sizes), `doc/interface.rst` (ports,
MAC word format, cycle schedule, ring packets and registers) and
`doc/design_review.rst` (the review findings and what covers each).

## Targets and results

The table gives each target of the specification against what has been
measured so far. Function figures come from the bench and mutants at
commit `b75c8bf`. Flow figures come from runs port-05 and top-03, built
from the RTL of commit `78f398e` by the flow as it stood just before
commit `233506c`, and from run top-04, built from the RTL of `b75c8bf` by
the flow of `233506c` (records in `runs/`). Figures that rest on the
macros' typical-only views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Forwarded rate, sustained workload | at least 199 Gb/s | 199.52 Gb/s | bench run `workload` |
| Partition setup at SS, placed | WNS within 5% of 1.111 ns | +30.6 ps | port-05 |
| Top setup at SS, placed | WNS at least -55 ps | -922.7 ps before repair, -356.8 ps when repair was stopped | top-04 |
| Partition size | about 22,000 cells (estimate) | 29,818 cells at 8 stream entries | port-05 |
| Top's own logic | about 18,000 cells (estimate) | 69,551 cells | top-02 |
| Partition outline | twice as wide as deep, 54% | 136.08 x 68.04 um, 54.1% | port-05 |
| M6 left to the top | a third of the tracks | 32.8% of the core height | port-05 |
| Channels between partitions | at most 12 um | 8 um | top-03 |
| Mutants, all modules | 26 of 30 | partition 24, top 26 | `signoff --only mutants` |
| Mutants, control logic | 14 of 20 | partition 18, top 14 | `signoff --only mutants` |
| Murphi models | each under 5 minutes | 229 s and 230 s, no error | `make model` |
| Clock trees, skew schedule | 595 ps, 100 ps; 350 ps, 80 ps | not yet | |
| Hold buffers, SLVT share | under 10%, at most 35% | not yet | |
| Static IR drop | under 3% (2% top, 1% partition) | not yet | |
| Routing, DRC, LVS, sign-off | SIGNOFF PASS at both levels | not yet | |

## Status

Neither level is signed off. What is in place:

- the specification, interface reference and review table (DR-1 to DR-19);
- the whole RTL at full size, every unit of the plan and all 32 macros
  behind the project's wrappers, with the project's own macro models;
- the Python reference model, the generated cases and the self-checking
  bench (seven runs, about 18 s), passing at both levels;
- two Murphi models of the linked-list protocol (`make model`, outside CI),
  at reduced scope as `model/murphi/FINDINGS.rst` states;
- constraints for both modes at both levels, and the flow of both levels
  through placement on designed floorplans.

What is open:

- The top misses setup at placement. Run top-03 missed by 1.85 ns on a
  path through the timer, queue manager, dequeue, buffer manager and
  enqueue in one cycle; commit `b75c8bf` took the read decision out of the
  allocation, and run top-04 misses by 0.92 ns before repair (0.36 ns when
  repair was stopped). The next RTL changes are named in top-04: the bank
  address near the banks, the cap flags at E1, the bank candidates a cycle
  ahead and the drain flags from the counts' next state.
- Both levels are larger than the plan's estimates, the top by a factor
  of almost four.
- The partition's mutant bar: it catches 24 of 30 (bar 26). `tb/pending`
  lists the survivors. The top meets both bars (26 of 30, 14 of 20).
- Clock trees, routing, GDS, the partition's final views and every sign-off
  check after placement have not been run.

## Tools

The project needs these installed tools:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off: every check of `signoff/*.toml` |
| OpenROAD-flow-scripts, OpenROAD, Yosys | synthesis, floorplan, placement |
| Verilator | the testbench, through `signoff` |
| rumur | the Murphi models (`make model`, outside CI) |
| Python 3 | the reference model, case generator and flow scripts |

Only `signoff` decides sign-off, and only its `SIGNOFF PASS` signs a level
off.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
partition's flow through global placement with its constraint, macro,
supply, floorplan and scan checks, the floorplan check on a partition with
a pin moved (which must fail), and `signoff run --early` at both levels. It
ends with a line of the form `N passed, N failed`.

Other targets: `make place` builds both levels through placement, and each
stage reruns when the content of its inputs changes. `make model` runs the
Murphi models. `python3 model/gen_cases.py` writes the bench's cases from
the reference model. `build/` may be a link to a folder outside the
checkout.
