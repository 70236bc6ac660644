#!/usr/bin/env python3
# ============================================================================
# make_case.py : writes the links run, link write queues three deep
# ============================================================================

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
from gen_cases import Case, plain_streams, start_all  # noqa: E402
from cqf_model import DEFAULT_CYCLE  # noqa: E402

gen_cases.COMMAND = "python3 tests/cases/links/make_case.py"

# Ports A and B share a clock phase, so their last cells are offered in one cycle
PORT_A = 0
PORT_B = 2
FILLERS = [1, 3, 4, 5, 6, 7]
PAIRS = {0: 1, 1: 0, 2: 3, 3: 2, 4: 5, 5: 4, 6: 7, 7: 6}

# Fillers between the first cells of A and B: start slot after A's and length
WINDOW = [(7, 1, 72), (1, 2, 64), (3, 3, 64), (4, 4, 64), (5, 5, 64), (6, 6, 64)]

GAP = 2
REPEATS = 4
MARGIN_NS = 60


def links():
    case = Case("links", seed=12)
    streams = plain_streams(case, PAIRS)
    start = start_all(case, range(8))
    link = case.links

    def one_cell(port, slot):
        # A 64-byte frame, whose cell is offered with its eighth word
        slot = max(slot, link[port].free_slot + 7)
        case.frame(port, 64, streams[port], slot=slot - 7)
        return slot

    def fill(slot, count):
        for n in range(count):
            slot = one_cell(min(FILLERS, key=lambda port: link[port].free_slot), slot + GAP)
        return slot

    # With no bank read, cells take the banks in round-robin order, so cells
    # eight apart share a bank. Each repeat takes 27 cells and moves the
    # pattern on by three banks, so eight repeats cover every bank.
    for cycle in range(2):
        begin = start + cycle * DEFAULT_CYCLE + MARGIN_NS
        slot = max(link[port].slot_at(begin) for port in range(8))
        for repeat in range(REPEATS):
            # Tails of the two bins, eight cells apart
            slot = one_cell(PORT_A, slot + GAP)
            slot = fill(slot, 7)
            slot = one_cell(PORT_B, slot + GAP)
            slot = fill(slot, 7)

            # A's first cell, seven fillers, B's first cell, then both last
            # cells together. Each last cell writes its frame's first entry
            # and its bin's old tail, both in one bank, in consecutive cycles.
            first = max([slot + GAP - 7, link[PORT_A].free_slot, link[PORT_B].free_slot - 7]
                        + [link[port].free_slot - step for port, step, length in WINDOW])
            case.frame(PORT_A, 128, streams[PORT_A], slot=first)
            for port, step, length in WINDOW:
                case.frame(port, length, streams[port], slot=first + step)
            case.frame(PORT_B, 72, streams[PORT_B], slot=first + 7)
            slot = first + 15
        end = max(f.last_ns for f in case.engine.frames)
        if end > start + (cycle + 1) * DEFAULT_CYCLE - MARGIN_NS:
            raise ValueError(f"links: receive cycle {cycle} ends before its repeats")

    case.engine.run()
    case.drain(start + 5 * DEFAULT_CYCLE)
    case.no_leaks(3000)
    case.finish(start + 6 * DEFAULT_CYCLE)
    return case


if __name__ == "__main__":
    built = links()
    built.write_files()
    print(f"links        frames {len(built.engine.frames):5d} ops {len(built.ops):4d}")
