#!/usr/bin/env python3
# ============================================================================
# make_case.py : writes the gate run, open gate up to the boundary
# ============================================================================

import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
from gen_cases import PERMUTATION, READY_HIGH, READY_LOW, Case, plain_streams, start_all  # noqa: E402
from cqf_model import DEFAULT_CYCLE, PORTS, TX_PERIOD_NS, tx_phase_ns, words  # noqa: E402

gen_cases.COMMAND = "python3 tests/cases/gate/make_case.py"

LENGTH = 64
RECEIVE_LEAD_NS = 100
STALL_LEAD_NS = 100

# Receive cycles of the probed bins, two apart so that each stall begins
# while no bin drains
PROBES = [0, 2]

# A gate that closed with a lead would be shut at the transmit gate from
# 3.5 ns before the boundary and open again no earlier than 5.9 ns after
# it, which would move the second frame's start past 8.4 ns. Loaded at the
# last tx_clk edge before the boundary, it starts within 2.56 ns after it.
START_SLACK_NS = 3


def last_edge_before(port, t):
    return tx_phase_ns(port) + (math.ceil((t - tx_phase_ns(port)) / TX_PERIOD_NS) - 1) * TX_PERIOD_NS


def gate():
    case = Case("gate", seed=14)
    streams = plain_streams(case, {port: PERMUTATION[port] for port in range(PORTS)})
    start = start_all(case, range(PORTS))
    schedule = case.schedules[0]

    # Two frames to every egress port in each probed bin
    probes = []
    for k in PROBES:
        drain = start + (k + 2) * DEFAULT_CYCLE
        for ingress in range(PORTS):
            at = schedule.rx_boundary(k) + RECEIVE_LEAD_NS
            first = case.frame(ingress, LENGTH, streams[ingress], at_ns=at)
            second = case.frame(ingress, LENGTH, streams[ingress])
            probes.append((drain, PERMUTATION[ingress], first, second))

    # The egress port holds the first frame until its release, so that the
    # first frame's last word goes at the last tx_clk edge before the
    # boundary and the second frame is loaded at that edge. Ready rises at
    # the first edge after the release, and the first word goes at the next.
    releases = {}
    for drain, egress, first, second in probes:
        boundary = drain + DEFAULT_CYCLE
        first_word = last_edge_before(egress, boundary) - (words(LENGTH) - 1) * TX_PERIOD_NS
        release = math.floor(first_word - TX_PERIOD_NS - 0.1)
        case.engine.add_stall(egress, drain - STALL_LEAD_NS, release)
        releases.setdefault(drain, {}).setdefault(release, []).append(egress)
        first.boundary = boundary
        second.boundary = boundary

    case.engine.run()

    # Start limits
    for drain, egress, first, second in probes:
        first.latest = first.boundary
        second.latest = second.boundary + START_SLACK_NS

    # Stalls and releases
    for drain in sorted(releases):
        case.wait(drain - STALL_LEAD_NS)
        for port in range(PORTS):
            case.tx_mode(port, READY_LOW)
        for release in sorted(releases[drain]):
            case.wait(release)
            for egress in releases[drain][release]:
                case.tx_mode(egress, READY_HIGH)

    last = max(p[0] for p in probes) + DEFAULT_CYCLE
    case.drain(last + DEFAULT_CYCLE)
    case.read_part_counters(1, ["tx_frames", "drop_tag"])
    case.no_leaks(3000)
    case.finish(last + 3 * DEFAULT_CYCLE)
    return case


if __name__ == "__main__":
    built = gate()
    built.write_files()
    print(f"gate         frames {len(built.engine.frames):5d} ops {len(built.ops):4d}")
