#!/usr/bin/env python3
# ============================================================================
# make_case.py : writes the init run, free-list initialization and grants
# ============================================================================

import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
from gen_cases import (  # noqa: E402
    INIT_NS, OP_RESET, PERMUTATION, READY_PACED, RESET_CORE, Case, fixed, plain_streams, start_all,
)
from cqf_model import CELLS, DEFAULT_CYCLE, PORTS, TOP_ENGINE_STATUS, TOP_FREE_CELLS  # noqa: E402

gen_cases.COMMAND = "python3 tests/cases/init/make_case.py"

RING_FALL_NS = 7
CORE_RESET_NS = 100

# The core reset ends this long after the ENGINE_STATUS request leaves the
# host. The top's ring side must see the reset over by the packet's last
# word, and the core side performs the read about 45 ns after the request
# leaves, inside the 32 cycles of initialization. The bench reads 0 for
# release times of 8 to 18 ns, so 13 ns leaves 5 ns each way.
RELEASE_NS = 13


def init():
    case = Case("init", seed=13)

    # Set once initialization is done, and kept
    for n in range(3):
        case.read(0, TOP_ENGINE_STATUS, 1, mask=0x1)

    # Read in the first cycles after a core reset, before the 32 words of
    # each free list are written. The request leaves 1 ns after a falling
    # ring edge, so the bench sends it at once.
    begin = math.ceil((case.t + 100 - RING_FALL_NS) / 10) * 10 + RING_FALL_NS + 1
    request = begin + CORE_RESET_NS
    case.wait(begin)
    case.reset(RESET_CORE, 0)
    case.wait(request - 50)
    case.op(OP_RESET, addr=RESET_CORE, c=1, e=request + RELEASE_NS)
    case.wait(request)
    case.read(0, TOP_ENGINE_STATUS, 0, mask=0x1)
    case.engine.add_core_reset(begin, request + RELEASE_NS)
    case.poll(0, TOP_ENGINE_STATUS, 1, 1, 1, INIT_NS)
    case.read(0, TOP_FREE_CELLS, CELLS, mask=0xFFF)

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
