=========================
Cairns-CQF design review
=========================

The plan of Cairns-CQF, now the Cairns-CQF specification, was reviewed
against the requirements before design work began. Concrete cases were
worked through it step by step: areas and pin counts against the
floorplan, timing budgets across level boundaries and corners, the clock
and power plans, and the hazards of the design itself. Only faults that
could be shown with a failing case were reported, and each was fixed in the
plan as stated before the RTL was written. Findings DR-16 to DR-19 come from
a later review of the revised plan, and DR-20 from the four-state reset
check. DR-21 to DR-25 come from a review of the re-pipelined cell buses
(section 10.4), made on the requirements and the changed specification
alone. Where a finding needs a layout figure, it is taken from the placed
top of run top-12 at SS with ideal clocks.

The findings are listed below. The section column gives the section of the
Cairns-CQF specification that holds the fix, and the last column names the
model, bench run or report that covers it.

+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| ID    | Severity | Failing case                                 | Fix or reason for none                   | Section  | Covered by                   |
+=======+==========+==============================================+==========================================+==========+==============================+
| DR-1  | serious  | Ports that forward to each other rotate in   | The rotation writes no link entry. A     | 5.2, 5.3 | Murphi pipeline model (queue |
|       |          | the same core cycle. When each prepend of    | splice register per port holds the       |          | of two entries), bench run   |
|       |          | leftovers wrote a link entry, the eight      | leftovers' tail and the new head. The    |          | overrun                      |
|       |          | writes went to random banks, two or more     | walk compares it like a queued write,    |          |                              |
|       |          | into one bank at 99.8% of boundaries and     | and it is written through the queue      |          |                              |
|       |          | five or more at about 1%, which overflows a  | later. The enqueue stalls on a full      |          |                              |
|       |          | four-entry queue with one write port. A lost | queue.                                   |          |                              |
|       |          | write sends the walk into another chain,     |                                          |          |                              |
|       |          | with duplicate frames, double frees and      |                                          |          |                              |
|       |          | leaks.                                       |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-2  | serious  | The rotation read registered head and tail.  | The arbiter does not issue a port in its | 5.2      | Murphi message and pipeline  |
|       |          | A walk step whose next head lands in the     | boundary-compare and rotation cycles,    |          | models, bench run overrun (a |
|       |          | rotation cycle, or an append in that cycle,  | and appends are held in a rotation       |          | read and a last cell in the  |
|       |          | is lost, so a cell is sent and freed twice   | cycle.                                   |          | rotation cycle)              |
|       |          | or a chain leaks.                            |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-3  | serious  | At a boundary with a backlog, frames already | At frame start the partition admits the  | 2.4      | bench runs workload          |
|       |          | in the partition carry the old bin's tag. A  | draining bin's tag and the previous      |          | (bench_fwd_gbps) and start   |
|       |          | gate that admits only the draining bin's tag | draining bin's tag, and drops and counts |          |                              |
|       |          | stops the port for two cycles, and the       | any other.                               |          |                              |
|       |          | sustained workload collapses.                |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-4  | serious  | One counter per stream, cleared at each      | Two counters per stream, selected by the | 2.1      | bench run offsets            |
|       |          | receive-cycle start, charged a frame that    | parity of the first word's receive       |          |                              |
|       |          | starts in cycle k and ends in k + 1 to cycle | cycle. Only the counter of the starting  |          |                              |
|       |          | k + 1. A conforming stream then loses its    | cycle is cleared.                        |          |                              |
|       |          | next frame, and an over-budget frame passes. |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-5  | serious  | A stalled egress port (mac_tx_ready low or   | A cap on the cells of each egress port,  | 2.3      | bench runs stall and drops   |
|       |          | tx_clk stopped) keeps its cells, since       | default 256. A frame over the cap or     |          |                              |
|       |          | leftovers are carried forward. It takes all  | without a free cell is discarded, and    |          |                              |
|       |          | 2,048 cells in about 28 us, and then every   | its remaining cells are not written.     |          |                              |
|       |          | port loses every frame.                      | DR-16 moves the check to every cell.     |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-6  | serious  | With a receive offset near T (990 ns of      | The receive offset is signed, from -L to | 6.1, 6.2 | bench run offsets            |
|       |          | 1,000), a conforming frame that ends just    | T - L, where L is the latency from the   |          |                              |
|       |          | before its bin closes is appended about 25   | MAC pins to the append, derived in core  |          |                              |
|       |          | ns later, after the boundary, and goes out a | cycles.                                  |          |                              |
|       |          | cycle late.                                  |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-7  | serious  | A reset of one domain alone put crossings    | The core side of each FIFO follows the   | 9        | bench run resets (each reset |
|       |          | out of step. A receive reset while rx_clk is | synchronized reset of its MAC-clock      |          | alone in mid-traffic, then   |
|       |          | stopped left the write pointer stale, and    | side. Handshake toggles are realigned by |          | an access in the first cycle |
|       |          | the core read old words. A core reset alone  | a reset of one side and never cleared.   |          | after it)                    |
|       |          | cleared the handshake acknowledge, replayed  |                                          |          |                              |
|       |          | the last ring write and answered the next    |                                          |          |                              |
|       |          | read with stale data.                        |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-8  | serious  | The core_clk split (trunk at most 320 ps,    | Windows of 290 to 310 ps at the          | 11       | the flow's clock report per  |
|       |          | partition at most 240 ps, top sinks within   | partition pins and 200 to 240 ps in the  |          | level and across the         |
|       |          | 50 ps of the partitions' mean) allowed 610   | partitions, with the top's unscheduled   |          | hierarchy after clock tree   |
|       |          | ps of insertion, and partition pins at 230   | sinks within 25 ps of the partitions'    |          | synthesis                    |
|       |          | and 320 ps gave 130 ps of skew.              | mean.                                    |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-9  | serious  | Macro inputs need 55 ps of hold at FF.       | Every macro clock pin is scheduled about | 11       | the flow's clock report      |
|       |          | Padding about 1,060 macro input nets with    | 80 ps early at SS (about 50 ps at FF),   |          | (schedule planned and        |
|       |          | some five buffers each, plus the scan-shift  | listed with its reason and hung on the   |          | achieved at SS and FF) and   |
|       |          | hold, comes to about 13% of the top's cell   | register tree.                           |          | hold-buffer area report      |
|       |          | area against 10%.                            |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-10 | minor    | The gate's cyc_tx_open and cyc_tx_bin are on | The bin check is made on the core side   | 2.4, 8   | sign-off clock-domain        |
|       |          | core_clk while the gate is on tx_clk, and    | at frame start. Only the open level      |          | crossing check, bench run    |
|       |          | the crossing was not listed. A 2-bit bin     | crosses into tx_clk, as a listed         |          | start                        |
|       |          | index cannot be synchronized as a Gray code. | crossing, and the gate closes early by   |          |                              |
|       |          |                                              | its delay.                               |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-11 | minor    | At word rate with 65-byte frames the buffer  | A capacity rule bounds the budgets and   | 7        | bench run workload           |
|       |          | holds more than 2T of traffic, so a long T   | caps for each T, and the workload uses   |          |                              |
|       |          | with full budgets drops frames. T must also  | T = 1.2 us.                              |          |                              |
|       |          | be at least 987 ns.                          |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-12 | minor    | Budgets in frame bytes let bins overfill by  | Budgets are in wire bytes, and a frame   | 2.1      | bench run offsets            |
|       |          | the 20 bytes of preamble and gap per frame,  | is charged its length plus 20.           |          |                              |
|       |          | up to 31% with 64-byte frames.               |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-13 | minor    | The partition holds about 7,400 flops, not   | Die estimate of about 580 x 390 um. The  | 10       | trial synthesis cell count   |
|       |          | 6,000, so it is about 120 x 60 um and a die  | trial synthesis sets the real sizes.     |          | and the flow's floorplan     |
|       |          | estimate of 540 um is too narrow.            |                                          |          | report                       |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-14 | minor    | The far corner partition is about 460 um     | The partition side gets at most 25% of   | 12.2     | the flow's timing report of  |
|       |          | from the spine, so 35% of the period on the  | the period and the top side at most 65%. |          | the cell-bus paths after     |
|       |          | top side of the cell buses does not fit.     |                                          |          | placement, and flat timing   |
|       |          |                                              |                                          |          | across the hierarchy         |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-15 | minor    | The kit's two-port Liberty charges 1.345 pJ  | Each macro clock is gated by its enable  | 4, 13    | power report per macro from  |
|       |          | at every clock edge on both clocks, about    | inside the wrapper.                      |          | the workload's activity, and |
|       |          | 4.8 mW per macro when free running, against  |                                          |          | the flow's IR-drop run       |
|       |          | the 1.5 mW assumed.                          |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-16 | serious  | T = 1.4 us, cap 256, egress port 0 stalled   | Fixed in the plan. The cap is checked at | 2.3, 7   | bench run stall              |
|       |          | holding 240 cells. Eight 1522-byte frames in | every cell, and a cell that would exceed |          |                              |
|       |          | flight to port 0 each pass a cap checked at  | it discards its frame by the path of a   |          |                              |
|       |          | the first cell and bring it to 432 cells.    | frame that finds no free cell.           |          |                              |
|       |          | The seven healthy ports need about 1,701     |                                          |          |                              |
|       |          | cells, so the buffer runs out and they lose  |                                          |          |                              |
|       |          | frames.                                      |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-17 | serious  | A port whose mac_tx_ready stays low across   | Fixed in the plan. At each transmit      | 2.4      | bench run start              |
|       |          | two boundaries keeps leftovers in its        | boundary the partition retags the cells  |          |                              |
|       |          | transmit buffer with the tag of the bin      | waiting in its transmit buffer with the  |          |                              |
|       |          | drained two cycles before. At the second     | new draining bin. At frame start it      |          |                              |
|       |          | boundary that tag is neither the draining    | admits the draining and the previous     |          |                              |
|       |          | bin's nor the previous one's, so frames that | draining bin's tags.                     |          |                              |
|       |          | the top sent ahead of the new bin are        |                                          |          |                              |
|       |          | dropped.                                     |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-18 | serious  | Cycles counted from one base time. Starting  | Fixed in the plan. Each port is started  | 2.2      | bench run start              |
|       |          | a port needs its index as (t - base) / T mod | with a future start time S and the index |          |                              |
|       |          | 3, a 64-bit division that does not fit the   | of the cycle that begins there,          |          |                              |
|       |          | pipeline. Stepping instead takes 8.3 million | committed together with RUN. A start     |          |                              |
|       |          | steps (9.3 ms) for a base 10 s in the past   | time already past is rejected with       |          |                              |
|       |          | at T = 1.2 us, with no boundary meanwhile.   | START_LATE. Indices are stepped at each  |          |                              |
|       |          |                                              | boundary.                                |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-19 | serious  | A core reset while rx_clk is stopped. The    | Fixed in the plan. After a core reset    | 9.3      | bench run resets (a core     |
|       |          | receive side keeps its write pointer, and    | the core side of each port FIFO is held  |          | reset with rx_clk stopped)   |
|       |          | the core side leaves reset with its read     | until the MAC-clock side has reported    |          |                              |
|       |          | pointer at zero and reads the old words      | its pointer cleared through a            |          |                              |
|       |          | again, which can be a whole 64-byte frame in | synchronizer, indefinitely while that    |          |                              |
|       |          | the 8-word FIFO.                             | clock is stopped.                        |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-20 | moderate | The ring request toggle had no reset value,  | The request toggle is cleared while both | 9.4      | four-state reset check       |
|       |          | so after power-on the core side copied an    | sides are in reset, and both resets must |          | (make xcheck)                |
|       |          | unknown value into its acknowledge. In a     | overlap by 5 ring_clk cycles when they   |          |                              |
|       |          | four-state simulation every schedule output  | are asserted together. A reset of one    |          |                              |
|       |          | and tx_valid at the top stayed unknown.      | side alone still leaves it as it is.     |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-21 | moderate | The path table of the cell buses had no E0   | The registered valids, the round robin   | 10.4     | placed timing of run top-12: |
|       |          | row. If the registered valids sat at the     | and the grant registers sit together in  |          | grant to the select copies   |
|       |          | partition edges, E0 would run from a far     | the enqueue unit, so E0 carries one      |          | -20.0 ps                     |
|       |          | partition to the arbiter and back, about 830 | segment, from the arbiter to the select  |          |                              |
|       |          | um, with the round robin, and miss setup.    | copies. The table has its E0 row.        |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-22 | moderate | The E2 merge, from a column register to      | None in the structure. The path is       | 10.4, 11 | placed timing of run top-12: |
|       |          | another column's macros, had no budget, and  | reported after placement and at sign-    |          | column register to the bank  |
|       |          | it loses the macros' scheduled 80 ps and     | off.                                     |          | write data +5.2 ps           |
|       |          | their setup. At 1.35 ps per um over about    |                                          |          |                              |
|       |          | 400 to 550 um its margin falls to about 40   |                                          |          |                              |
|       |          | ps.                                          |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-23 | moderate | The D3 broadcast from the center register to | The top's long wires are buffered at     | 10.4,    | placed timing of run top-12: |
|       |          | eight partitions, about 420 um at the far    | most 100 um apart after the resize step. | 12.2     | -169.6 ps with one buffer    |
|       |          | pin, had no budget beyond the top side's 722 | The register stays ungated, since        |          | and 1,030 ps of wire, before |
|       |          | ps. The register is also loaded in every     | deq_valid qualifies the data; its power  |          | the wire repair              |
|       |          | cycle, so a lone read toggles the die-wide   | is left to the power check.              |          |                              |
|       |          | tree twice.                                  |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-24 | minor    | Section 12.1 budgeted the bank read with 150 | The budget takes 260 um of wire and the  | 12.1     | placed timing of run top-12: |
|       |          | um of wire, a column register's distance.    | column select with two merge levels, 648 |          | bank read +497.6 ps          |
|       |          | With the register at the center the far pin  | of 1,111 ps.                             |          |                              |
|       |          | is about 255 um away, and the merge levels   |                                          |          |                              |
|       |          | were missing.                                |                                          |          |                              |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
| DR-25 | minor    | The OR merge needs every idle column         | An assertion in the buffer checks in     | 10.4     | make bench-boundary, whose   |
|       |          | register at zero. Clearing relies on the     | every cycle after reset that at most one |          | build compiles the           |
|       |          | gate opening in reset and on the cycle after | column register holds a cell.            |          | assertions in, on every run; |
|       |          | a transfer, which the bench cannot see,      |                                          |          | a build with a column that   |
|       |          | since its registers start at zero.           |                                          |          | never clears fails run links |
|       |          |                                              |                                          |          | on it                        |
+-------+----------+----------------------------------------------+------------------------------------------+----------+------------------------------+
