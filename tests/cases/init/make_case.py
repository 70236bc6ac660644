#!/usr/bin/env python3
# ============================================================================
# make_case.py : writes the init run, free lists in use and after reset
# ============================================================================

import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
from gen_cases import (  # noqa: E402
    BIG_BUDGET, INIT_NS, OP_GATE, OP_RESET, PERMUTATION, READY_PACED, RESET_CORE, Case, fixed, plain_streams,
    start_all,
)
from cqf_model import (  # noqa: E402
    APPEND_LATENCY_NS, CELLS, DEFAULT_CYCLE, PORTS, Stream, TOP_ENGINE_STATUS, TOP_FREE_CELLS, rx_time,
)

gen_cases.COMMAND = "python3 tests/cases/init/make_case.py"

# Free-list part
CHURNER = 2
PARTNER = 6
HOLD_CYCLE = 18000
SPACING = 16

# Core reset part
RING_FALL_NS = 7
CORE_RESET_NS = 100

# The core reset ends this long after the ENGINE_STATUS request leaves the
# host. The top's ring side must see the reset over by the packet's last
# word, and the core side performs the read about 45 ns after the request
# leaves, inside the 32 cycles of initialization. The bench reads 0 for
# release times of 8 to 18 ns, so 13 ns leaves 5 ns each way.
RELEASE_NS = 13


def free_list_lanes(case):
    # This part must run first. Allocation starts at bank 0 after the
    # power-on reset, and only from there does the churner keep to bank 2.
    cycle = HOLD_CYCLE
    late = cycle - math.ceil(APPEND_LATENCY_NS)
    holders = [port for port in range(PORTS) if port != CHURNER]
    streams = plain_streams(case, {port: PERMUTATION[port] for port in range(PORTS)})
    shared = Stream(da=0, vlan=120 + PARTNER, egress=PERMUTATION[CHURNER], budget=BIG_BUDGET)
    case.stream(PARTNER, 1, shared)
    start = start_all(case, range(PORTS), cycle=cycle, offsets={port: late for port in range(PORTS)})
    # Each holder's egress port ends at exactly its cap of 256 cells
    case.engine.cap_exact.update(PERMUTATION[port] for port in holders)
    for port in range(PORTS):
        case.tx_mode(port, READY_PACED)

    # Every port sends one cell per round, two receive clocks after the port
    # before it, so with no bank read the cells take the banks in turn and
    # each port keeps to one bank. The seven holders fill their banks with
    # frames held until the first boundary. The churner's frames carry a MAC
    # error, so its one stored cell goes back through the discard chain and
    # its bank's free list is popped and refilled on every round.
    bank_cells = CELLS // PORTS
    first = max(case.links[port].slot_at(start + 30) for port in range(PORTS))
    for n in range(bank_cells):
        for port in range(PORTS):
            slot = first + SPACING * n + 2 * port
            if port == CHURNER:
                case.frame(port, 72, streams[port], slot=slot, error=True)
            else:
                case.frame(port, 64, streams[port], slot=slot)
    filled = rx_time(0, first + SPACING * bank_cells)

    # Only the churner's bank has free cells now. Each step holds two or three
    # frames, then sends erroneous frames from two ports of one clock phase,
    # whose first cells are allocated in consecutive cycles. The second of
    # them meets every lane of the free-list word, the reload after the last
    # lane included, where it finds no cell. A cell handed out again from the
    # old word would overwrite a held frame.
    slot = case.links[CHURNER].slot_at(filled + 1500)
    held = []
    for n in range(32):
        for _ in range(2 if n < 24 else 3):
            held.append(case.frame(CHURNER, 64, streams[CHURNER], slot=slot))
            slot += SPACING
        case.frame(CHURNER, 72, streams[CHURNER], slot=slot, error=True)
        case.frame(PARTNER, 72, shared, slot=slot, error=True)
        slot += SPACING
    last = max(f.last_ns for f in case.engine.frames)
    if last > start + late - 500:
        raise ValueError("init: free-list traffic runs into the first receive boundary")

    # Free cells after the fill, and with the held frames of the second phase
    case.wait(filled + 300)
    case.read(0, TOP_FREE_CELLS, bank_cells - 8, bank_cells, mask=0xFFF)
    case.wait(last + 300)
    stored = (PORTS - 1) * bank_cells + len(held)
    case.read(0, TOP_FREE_CELLS, CELLS - stored - 8, CELLS - stored, mask=0xFFF)

    # The bench's drain waits for every frame of the run, so this part has a
    # deadline for its cells instead. A frame still missing fails the drain
    # at the end, since the core reset empties the buffer.
    case.wait(start + cycle + 9000)
    case.no_leaks(3000)
    case.read_part_counters(CHURNER, ["fwd_frames", "drop_mac_error"], epoch=0)


def init():
    case = Case("init", seed=13)
    free_list_lanes(case)

    # Set once initialization is done, and kept
    for n in range(3):
        case.read(0, TOP_ENGINE_STATUS, 1, mask=0x1)

    # Read in the first cycles after a core reset, before the 32 words of
    # each free list are written. The request leaves 1 ns after a falling
    # ring edge, so the bench sends it at once.
    begin = math.ceil((case.t + 100 - RING_FALL_NS) / 10) * 10 + RING_FALL_NS + 1
    request = begin + CORE_RESET_NS
    case.wait(begin)
    case.op(OP_GATE, addr=0xF)
    case.reset(RESET_CORE, 0)
    case.wait(request - 50)
    case.op(OP_RESET, addr=RESET_CORE, c=1, e=request + RELEASE_NS)
    case.wait(request)
    case.read(0, TOP_ENGINE_STATUS, 0, mask=0x1)
    case.engine.add_core_reset(begin, request + RELEASE_NS)
    case.poll(0, TOP_ENGINE_STATUS, 1, 1, 1, INIT_NS)
    case.read(0, TOP_FREE_CELLS, CELLS, mask=0xFFF)

    # The reset clears every schedule and stream table
    for port in range(PORTS):
        for schedule in case.engine.schedules[port]:
            schedule.valid_to = min(schedule.valid_to, begin)
        for version in case.engine.tables[port]:
            version.valid_to = min(version.valid_to, begin)
    case.staged = {port: {} for port in range(PORTS)}
    case.tables = {port: {} for port in range(PORTS)}

    # Two-cell frames on every port at line rate ask for 0.65 cells per core
    # cycle, more than a grant in every other cycle, and none may be lost
    streams = plain_streams(case, {port: PERMUTATION[port] for port in range(PORTS)})
    start = start_all(case, range(PORTS))
    for port in range(PORTS):
        case.tx_mode(port, READY_PACED)
    for port in range(PORTS):
        case.line_rate(port, start + 30, start + DEFAULT_CYCLE - 100, streams[port], fixed(65))
    case.engine.run()
    case.drain(start + 4 * DEFAULT_CYCLE)
    case.read_part_counters(2, ["rx_frames", "fwd_frames", "drop_truncated"])
    case.no_leaks(3000)
    case.finish(start + 6 * DEFAULT_CYCLE)
    return case


if __name__ == "__main__":
    built = init()
    built.write_files()
    print(f"init         frames {len(built.engine.frames):5d} ops {len(built.ops):4d}")
