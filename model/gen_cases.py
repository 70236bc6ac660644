#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the bench's stimulus and expected results
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cqf_model import (  # noqa: E402
    APPEND_LATENCY_NS, BOUNDARY_FUZZ_NS, CELL_CAP, CELLS, CELLS_HELD, CORE_PERIOD_NS, CYCLE_TIME,
    DEFAULT_CAP, DEFAULT_CYCLE, DROP_NO_CELL, DROP_OVER_CAP, Engine, Frame, GUARD,
    OVERRUN_CELLS, PARTITION_CELLS, PART_COUNTERS, PART_ID, PORT_CTRL, PORT_INFO, PORT_STATUS, PORTS,
    RX_OFFSET, RX_PERIOD_NS, START_HI, START_INDEX, START_LO, Schedule, Stream,
    TOP_ENGINE_STATUS, TOP_FREE_CELLS, TOP_ID, WIRE_OVERHEAD, cells, hop_of, rx_phase_ns, rx_time,
    stream_reg, top_port_reg, words,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/gen_cases.py"

# Bench timing estimates, checked by the bench itself
RING_OP_NS = 560
RING_MAX_NS = 1500
RING_TIMEOUT_NS = 1500
INIT_NS = 4000

# Control operations, one 160-bit record each
OP_END = 0x00
OP_WAIT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_POLL = 0x04
OP_RESET = 0x05
OP_RX_CLOCK = 0x06
OP_TX_MODE = 0x07
OP_FIGURE = 0x08
OP_GATE = 0x09
OP_DRAIN = 0x0B
OP_SUM = 0x0C
OP_CORE_CLOCK = 0x0D

# Ring status masks
OK = 0x1
IN_RESET = 0x2
BAD_ADDR = 0x4
LOST = 0x8

# Reset selectors
RESET_CORE = 0x00
RESET_RING = 0x01
RESET_RX = 0x10
RESET_TX = 0x20

# Transmit ready modes
READY_HIGH = 0
READY_PACED = 1
READY_LOW = 2
READY_FOLLOW = 3
READY_SLOW = 4

# Frame flags
FLAG_ERROR = 0x1
FLAG_NO_EOF = 0x2
FLAG_TAGGED = 0x4

# Expected frame flags
EXPECT_MUST = 0x1
EXPECT_ALT = 0x2
EXPECT_FREE = 0x4

ID_REG = 0x43514601
PART_ID_REG = 0x43515001
BIG_BUDGET = 0xFFFFFF


def stream_da(ingress, entry):
    return 0x00001B190000 | (ingress << 8) | entry


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Link:
    def __init__(self, port):
        self.port = port
        self.wire = 0
        self.free_slot = 0

    def slot_at(self, t):
        return max(0, math.ceil((t - rx_phase_ns(self.port)) / RX_PERIOD_NS))

    def place(self, length, at_ns=None, slot=None):
        earliest = max((self.wire + 3) // 8, self.free_slot)
        if slot is None:
            slot = earliest if at_ns is None else max(earliest, self.slot_at(at_ns))
        elif slot < self.free_slot:
            raise ValueError(f"port {self.port}: slot {slot} overlaps the frame before")
        self.wire = max(self.wire, 8 * slot) + length + WIRE_OVERHEAD
        self.free_slot = slot + words(length) + 1
        return slot


class Case:
    def __init__(self, name, seed=1):
        self.name = name
        self.random = random.Random(seed)
        self.engine = Engine()
        self.ops = []
        self.t = 0.0
        self.links = {p: Link(p) for p in range(PORTS)}
        self.next_id = 1
        self.tables = {p: {} for p in range(PORTS)}
        self.schedules = {}
        self.final_reads = []
        self.staged = {p: {} for p in range(PORTS)}
        self.poll(0, TOP_ENGINE_STATUS, 1, 1, 1, INIT_NS)

    # control records
    def op(self, code, hop=0, addr=0, c=0, d=0, mask=0, e=0, status=OK):
        self.ops.append((code, status, hop, addr, c & 0xFFFFFFFF, d & 0xFFFFFFFF,
                         mask & 0xFFFFFFFF, int(e) & 0xFFFFFFFF))

    def write(self, hop, addr, data, status=OK):
        self.op(OP_WRITE, hop, addr, data, status=status)
        self.t += RING_OP_NS + (RING_TIMEOUT_NS if status & LOST else 0)

    def read(self, hop, addr, lo, hi=None, mask=0xFFFFFFFF, status=OK):
        self.op(OP_READ, hop, addr, lo, lo if hi is None else hi, mask, status=status)
        self.t += RING_OP_NS

    def read_counter(self, hop, addr, kind, port, name, epoch=None):
        # Expected range is filled in once the model has run
        self.ops.append(lambda: (OP_READ, OK, hop, addr)
                        + self.engine.counter(kind, port, name, epoch) + (0xFFFFFFFF, 0))
        self.t += RING_OP_NS

    def poll(self, hop, addr, mask, lo, hi, timeout_ns):
        self.op(OP_POLL, hop, addr, lo, hi, mask, e=timeout_ns)
        self.t += RING_OP_NS

    def wait(self, t):
        if self.t > t:
            raise ValueError(f"{self.name}: control reaches its {t:.0f} ns step at {self.t:.0f} ns")
        self.op(OP_WAIT, e=math.ceil(t))
        self.t = t

    def reset(self, which, level):
        self.op(OP_RESET, addr=which, c=level)

    def rx_clock(self, port, run, hold=False):
        self.op(OP_RX_CLOCK, addr=port, c=run | (int(hold) << 1))

    def core_clock(self, run, period_ps=0):
        self.op(OP_CORE_CLOCK, c=run, d=period_ps)

    def tx_mode(self, port, mode):
        self.op(OP_TX_MODE, addr=port, c=mode)

    # configuration
    def stream(self, port, entry, stream, commit_window=None):
        hop = hop_of(port)
        before = self.t
        # An address word is written when it differs from what is staged for
        # the entry or for the partition, so either staging reading holds
        for word, value in ((0, stream.da & 0xFFFFFFFF), (1, stream.da >> 32)):
            if value != self.staged[port].get((entry, word), 0) or value != self.staged[port].get(word, 0):
                self.write(hop, stream_reg(entry, word), value)
                self.staged[port][(entry, word)] = value
                self.staged[port][word] = value
        match = (stream.vlan & 0xFFF) | (stream.egress << 16) | (int(stream.valid) << 31)
        self.write(hop, stream_reg(entry, 2), match)
        self.write(hop, stream_reg(entry, 3), stream.budget)
        self.tables[port][entry] = stream
        lo, hi = commit_window if commit_window else (before, self.t)
        self.engine.add_table(port, self.tables[port], lo, hi)

    def fill(self, port, entries, da, vlan, egress, budgets, address=True):
        # The staged address and match words are committed to every entry by
        # its budget write alone, so one staging fills the whole table
        hop = hop_of(port)
        before = self.t
        for word, value in ((0, da & 0xFFFFFFFF), (1, da >> 32), (2, vlan | (egress << 16) | (1 << 31))):
            if word < 2 and not address:
                if value != self.staged[port].get(word, 0):
                    raise ValueError(f"port {port}: the staged address is not {da:012x}")
                continue
            self.write(hop, stream_reg(entries[0], word), value)
            if word < 2:
                self.staged[port][word] = value
                for entry in entries:
                    self.staged[port][(entry, word)] = value
        for entry in entries:
            self.write(hop, stream_reg(entry, 3), budgets[entry])
            self.tables[port][entry] = Stream(da=da, vlan=vlan, egress=egress, budget=budgets[entry])
        self.engine.add_table(port, self.tables[port], before, self.t)

    def read_entry(self, port, entry, words=(0, 1, 2, 3)):
        stream = self.tables[port].get(entry)
        values = (0, 0, 0, 0)
        if stream is not None:
            values = (stream.da & 0xFFFFFFFF, stream.da >> 32,
                      (stream.vlan & 0xFFF) | (stream.egress << 16) | (int(stream.valid) << 31), stream.budget)
        for word in words:
            self.read(hop_of(port), stream_reg(entry, word), values[word])

    def start_ops(self, schedule):
        return 2 + sum(1 for n in (schedule.start >> 32, schedule.index, schedule.offset, schedule.guard,
                                    schedule.cycle != DEFAULT_CYCLE, schedule.cap != DEFAULT_CAP) if n)

    def start(self, port, schedule, commit_only=False, check=True):
        base = lambda offset: top_port_reg(port, offset)
        self.write(0, base(START_LO), schedule.start & 0xFFFFFFFF)
        if schedule.start >> 32:
            self.write(0, base(START_HI), schedule.start >> 32)
        if schedule.index:
            self.write(0, base(START_INDEX), schedule.index)
        if schedule.cycle != DEFAULT_CYCLE:
            self.write(0, base(CYCLE_TIME), schedule.cycle)
        if schedule.offset:
            self.write(0, base(RX_OFFSET), schedule.offset)
        if schedule.guard:
            self.write(0, base(GUARD), schedule.guard)
        if schedule.cap != DEFAULT_CAP:
            self.write(0, base(CELL_CAP), schedule.cap)
        self.write(0, base(PORT_CTRL), 1)
        if commit_only:
            return
        if check:
            # running or start pending, never START_LATE
            self.read(0, base(PORT_STATUS), 1, 2, mask=0x7)
        schedule.valid_from = self.t
        self.engine.add_schedule(port, schedule)
        self.schedules[port] = schedule
        self.gate(port, schedule)

    def gate(self, port, schedule):
        self.op(OP_GATE, addr=port, c=schedule.start, d=schedule.cycle, mask=schedule.guard,
                e=schedule.index)

    def recommit(self, port, schedule):
        # START_INDEX and GUARD are written even when 0, since they hold the last commit's values
        base = lambda offset: top_port_reg(port, offset)
        self.write(0, base(START_LO), schedule.start & 0xFFFFFFFF)
        self.write(0, base(START_INDEX), schedule.index)
        self.write(0, base(GUARD), schedule.guard)
        self.write(0, base(PORT_CTRL), 1)
        self.gate(port, schedule)

    def stop(self, port):
        self.write(0, top_port_reg(port, PORT_CTRL), 0)
        self.op(OP_GATE, addr=port)

    def start_time(self, margin=600):
        return math.ceil((self.t + margin) / 100) * 100

    # traffic
    def frame(self, port, length, stream=None, at_ns=None, slot=None, da=None, vlan=None,
              tagged=True, error=False, no_eof=False):
        if stream is not None:
            da = stream.da
            vlan = stream.vlan
        frame = Frame(ident=self.next_id, ingress=port, slot=0, length=length, da=da,
                      vlan=vlan or 0, tagged=tagged, error=error, no_eof=no_eof)
        frame.slot = self.links[port].place(length, at_ns=at_ns, slot=slot)
        self.next_id += 1
        self.engine.add_frame(frame)
        return frame

    def line_rate(self, port, begin, end, stream, sizes, idle_ns=0):
        frames = []
        link = self.links[port]
        link.wire = max(link.wire, 8 * link.slot_at(begin))
        while True:
            length = sizes(self.random)
            slot = max((link.wire + 3) // 8, link.free_slot, link.slot_at(begin))
            if rx_phase_ns(port) + slot * RX_PERIOD_NS >= end:
                break
            frames.append(self.frame(port, length, stream, slot=slot))
            link.wire += int(idle_ns / RX_PERIOD_NS) * 8
        return frames

    def tiled(self, port, schedule, first, count, stream, sizes, lead_ns=8.0):
        # Fill whole receive cycles, so every bin holds exactly T of wire time
        link = self.links[port]
        frames = []
        for k in range(first, first + count):
            begin = link.slot_at(schedule.rx_boundary(k) + lead_ns)
            end = link.slot_at(schedule.rx_boundary(k + 1) + lead_ns)
            link.wire = max(link.wire, 8 * begin)
            slot = max((link.wire + 3) // 8, link.free_slot, begin)
            while True:
                room = 8 * end + 4 - max(link.wire, 8 * slot) - WIRE_OVERHEAD
                length = sizes(self.random)
                if room - length - WIRE_OVERHEAD < 64 + WIRE_OVERHEAD:
                    length = room if room <= 1522 else room // 2
                frames.append(self.frame(port, length, stream, slot=slot))
                slot = max((link.wire + 3) // 8, link.free_slot)
                if slot >= end:
                    break
        return frames

    # results
    def read_part_counters(self, port, names=None, epoch=None):
        hop = hop_of(port)
        for name in names or PART_COUNTERS:
            self.read_counter(hop, PART_COUNTERS[name], "port", hop, name, epoch)

    def read_top_counters(self, port, names=("drop_over_cap", "drop_no_cell"), epoch=None):
        address = {"drop_over_cap": DROP_OVER_CAP, "drop_no_cell": DROP_NO_CELL}
        for name in names:
            self.read_counter(0, top_port_reg(port, address[name]), "top", port, name, epoch)

    def drain(self, timeout_ns):
        self.op(OP_DRAIN, e=timeout_ns)

    def no_leaks(self, timeout_ns):
        # Every cell back on the free lists, so none is held or lost
        self.poll(0, TOP_FREE_CELLS, 0xFFF, CELLS, CELLS, timeout_ns)

    def finish(self, limit_ns):
        self.op(OP_END, e=max(limit_ns, self.t + 4000))

    # files
    def write_files(self):
        folder = os.path.join(ROOT, "tests", "cases", self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"// Generated by {COMMAND}; do not edit.\n"

        with open(os.path.join(folder, "control.mem"), "w") as out:
            out.write(header)
            out.write("// op st hop addr     c        d        mask     e\n")
            for record in self.ops:
                record = record() if callable(record) else record
                code, status, hop, addr, c, d, mask, e = record
                out.write(f"{code:02x}{status:01x}{hop:01x}{addr:04x}{c:08x}{d:08x}{mask:08x}{e:08x}\n")

        frames = sorted(self.engine.frames, key=lambda f: (f.ingress, f.slot))
        with open(os.path.join(folder, "rx.mem"), "w") as out:
            out.write(header)
            out.write("// port flags id length slot da vlan\n")
            for f in frames:
                flags = (FLAG_ERROR if f.error else 0) | (FLAG_NO_EOF if f.no_eof else 0) \
                    | (FLAG_TAGGED if f.tagged else 0)
                out.write(f"{f.ingress:01x}{flags:01x}{f.ident:04x}{f.length:03x}{f.slot:08x}"
                          f"{f.da:012x}{f.vlan:03x}00000000\n")

        with open(os.path.join(folder, "tx.mem"), "w") as out:
            out.write(header)
            out.write("// id egress flags drain latest append cycle\n")
            for f in sorted(frames, key=lambda f: f.ident):
                if f.fate not in ("fwd", "may") or not f.egress:
                    continue
                mask = sum(1 << e for e in f.egress)
                flags = (EXPECT_MUST if f.must else 0) | (EXPECT_ALT if f.drain_alt else 0) \
                    | (EXPECT_FREE if getattr(f, "free", False) else 0)
                # A core reset in the run can end the schedule that the bin drained under
                egress = min(f.egress)
                cycle = (self.engine.schedule_at(egress, f.drain) or self.schedules[egress]).cycle
                latest = 0 if f.latest in (0, math.inf) else math.ceil(f.latest)
                out.write(f"{f.ident:04x}{mask:02x}{flags:01x}0{math.floor(f.drain):08x}"
                          f"{latest:08x}{math.floor(f.append):08x}{cycle:06x}00\n")


# ----------------------------------------------------------------------------
# Frame size mixes
# ----------------------------------------------------------------------------

def mostly_short(rng):
    pick = rng.random()
    if pick < 0.5:
        return 64
    if pick < 0.7:
        return rng.randint(65, 128)
    if pick < 0.9:
        return rng.randint(129, 512)
    return rng.randint(513, 1522)


def short(rng):
    return rng.randint(64, 200)


def fixed(length):
    return lambda rng: length


PERMUTATION = [3, 6, 1, 4, 7, 2, 5, 0]


def plain_streams(case, mapping, budget=BIG_BUDGET, entry=0):
    streams = {}
    for ingress, egress in mapping.items():
        stream = Stream(da=0, vlan=100 + 16 * entry + ingress, egress=egress, budget=budget)
        case.stream(ingress, entry, stream)
        streams[ingress] = stream
    return streams


def start_all(case, ports, cycle=DEFAULT_CYCLE, offsets=None, caps=None, guards=None):
    ports = list(ports)
    schedules = [Schedule(start=0, cycle=cycle, offset=(offsets or {}).get(port, 0),
                          cap=(caps or {}).get(port, DEFAULT_CAP), guard=(guards or {}).get(port, 0))
                 for port in ports]
    ops = sum(case.start_ops(s) for s in schedules) + 1
    start = case.start_time(margin=200 + RING_OP_NS * ops)
    for port, schedule in zip(ports, schedules):
        schedule.start = start
        case.start(port, schedule, check=port == ports[-1])
    return start


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def workload():
    case = Case("workload", seed=11)
    case.read(0, TOP_ID, ID_REG)
    mapping = {p: PERMUTATION[p] for p in range(PORTS)}
    streams = plain_streams(case, mapping)
    cycle = DEFAULT_CYCLE
    start = start_all(case, range(PORTS))
    for port in range(PORTS):
        case.tx_mode(port, READY_PACED)
    for port in range(PORTS):
        case.tiled(port, case.schedules[port], 0, 5, streams[port], mostly_short)
    case.engine.run()
    window = (start + 3 * cycle, start + 6 * cycle)
    case.expected_figure = case.engine.expected_rate(*window)
    # The bench fails below 99% of the model's rate, in units of 10 Mb/s
    case.op(OP_FIGURE, c=window[0], d=window[1], mask=math.floor(case.expected_figure * 99))
    case.drain(start + 9 * cycle)
    case.read_part_counters(5, ["rx_frames", "tx_frames"])
    case.no_leaks(3000)
    case.finish(start + 14 * cycle)
    return case


def offsets():
    case = Case("offsets", seed=6)
    cycle = DEFAULT_CYCLE
    late = math.floor(cycle - APPEND_LATENCY_NS)
    early = math.ceil(-APPEND_LATENCY_NS)
    streams = plain_streams(case, {0: 1, 1: 0, 2: 3, 3: 2})
    # Budgets on entries 4 and 5 of port 5, so the table is used past its first entries
    limited = Stream(da=stream_da(5, 4), vlan=200, egress=4, budget=1340)
    second = Stream(da=stream_da(5, 5), vlan=201, egress=4, budget=3 * (64 + WIRE_OVERHEAD))
    back = Stream(da=0, vlan=210, egress=5, budget=BIG_BUDGET)
    case.stream(5, 4, limited)
    case.stream(5, 5, second)
    # The first and last entries bind at two 64-byte frames, in both counter parities
    edges = {entry: Stream(da=stream_da(5, 0), vlan=220 + entry, egress=4, budget=2 * (64 + WIRE_OVERHEAD))
             for entry in (0, 7)}
    for entry, stream in edges.items():
        case.stream(5, entry, stream)
    case.stream(4, 0, back)
    start = start_all(case, range(6), offsets={0: late, 1: early, 2: late, 3: early})
    # Egress 4 takes a word only after it sees valid, so valid must never wait for ready
    case.tx_mode(4, READY_FOLLOW)

    for rep in range(3):
        # Offset T - L: the last word in the last receive clock of cycle rep + 1
        end = start + late + (rep + 1) * cycle
        length = 64 + 37 * rep
        slot = case.links[0].slot_at(end) - 1 - (words(length) - 1)
        frame = case.frame(0, length, streams[0], slot=slot)
        frame.strict = True
        case.frame(0, 128, streams[0])
        # A long frame that is still arriving when its bin closes
        case.frame(2, 1522, streams[2], at_ns=end - 2 * BOUNDARY_FUZZ_NS - 4 * RX_PERIOD_NS)
        case.frame(2, 128, streams[2])
        # Offset -L: first words just outside the boundary window, on both sides
        for port in (1, 3):
            begin = start + early + (rep + 1) * cycle
            slot = case.links[port].slot_at(begin - BOUNDARY_FUZZ_NS - 1) - 1
            case.frame(port, 64, streams[port], slot=slot)
            case.frame(port, 64 + 37 * rep, streams[port], at_ns=begin + BOUNDARY_FUZZ_NS + 1)
            case.frame(port, 200, streams[port])
            case.frame(port, 64, streams[port], at_ns=begin + cycle - 100)

    # Budget: receive cycle k holds 300 + 1000 bytes, the second crossing into k + 1
    k = start
    case.frame(5, 300, limited, at_ns=k + 100)
    for n in range(6):
        case.frame(5, 64, edges[7 * (n % 2)], at_ns=k + 450 if n == 0 else None)
    crossing = case.frame(5, 1000, limited, at_ns=k + cycle - 100)
    assert crossing.first_ns < k + cycle < crossing.last_ns

    # Cycle k + 1: exactly the budget, then one frame over
    case.frame(5, 600, limited, at_ns=k + cycle + 300)
    case.frame(5, 700, limited)
    case.frame(5, 64, limited)
    for n in range(6):
        case.frame(5, 64, edges[7 * (n % 2)], at_ns=k + cycle + 800 if n == 0 else None)

    # Cycle k + 2: a frame over the budget is not charged
    case.frame(5, 1400, limited, at_ns=k + 2 * cycle + 30)
    case.frame(5, 1320, limited)
    case.frame(5, 64, limited)

    # Cycle k + 3: sixteen short frames on one stream, four on another
    case.frame(5, 64, second, at_ns=k + 3 * cycle + 30)
    for n in range(16):
        case.frame(5, 64, limited)
        if n < 3:
            case.frame(5, 64, second)
    # Cycle k + 5: a frame over the budget whose last word arrives in the
    # first receive clock of k + 6, so its end meets the next receive start
    case.frame(5, 1200, limited, at_ns=k + 5 * cycle + 100)
    last = case.links[5].slot_at(k + 6 * cycle)
    case.frame(5, 200, limited, slot=last - (words(200) - 1))
    case.line_rate(4, k, k + 4 * cycle, back, short)
    case.engine.run()

    # A read of an entry's budget word must not commit what is staged
    case.write(hop_of(6), stream_reg(1, 2), 0x80010123)
    case.read_entry(6, 1, (3, 2))

    # Every entry of port 7 with every field bit set, budgets apart in their low bits
    entries = list(range(8))
    case.fill(7, entries, 0xFFFFFFFFFFFF, 0xFFF, 7, {e: 0xFFFFFF - 3 * e for e in entries})
    for entry in entries:
        case.read_entry(7, entry, (2, 3) if entry % 2 else (0, 1, 2, 3))

    case.drain(start + 9 * cycle)
    case.read_part_counters(0, ["rx_frames", "fwd_frames"])
    case.read_part_counters(1, ["tx_frames"])
    case.read_part_counters(5, ["fwd_frames", "drop_over_budget"])
    case.no_leaks(3000)
    case.finish(start + 11 * cycle)
    return case


def start_case():
    case = Case("start", seed=8)
    cycle = DEFAULT_CYCLE
    mapping = {0: 7, 7: 0, 1: 2, 2: 1, 3: 4, 4: 3}
    streams = plain_streams(case, mapping)
    tight = Stream(da=0, vlan=127, egress=0, budget=2 * (64 + WIRE_OVERHEAD))
    case.stream(7, 1, tight)
    ports = [0, 1, 2, 3, 4]
    schedules = {p: Schedule(start=0, guard=300 if p == 3 else 0) for p in ports}
    ops = sum(case.start_ops(s) for s in schedules.values()) + 1
    start = case.start_time(margin=200 + RING_OP_NS * ops)
    for port in ports:
        schedules[port].start = start
        case.start(port, schedules[port], check=port == ports[-1])
    for port in (3, 4):
        case.tx_mode(port, READY_PACED)

    # A start time already past is refused and the port stays stopped
    case.start(7, Schedule(start=1000), commit_only=True)
    case.read(0, top_port_reg(7, PORT_STATUS), 0x4, mask=0x7)

    # Port 7 starts four cycles later, with its own index
    late = start + 4 * cycle
    case.start(7, Schedule(start=late, index=4 % 3), check=False)
    case.read(0, top_port_reg(7, PORT_STATUS), 0x2, mask=0x7)
    case.line_rate(1, start + 20, late + 2 * cycle, streams[1], short)
    case.line_rate(2, start + 20, late + 2 * cycle, streams[2], short)
    case.line_rate(0, late + 20, late + 2 * cycle, streams[0], short)

    # Port 7 is committed again while pending. Its budget counter of receive
    # cycle I - 1 must carry over, so the third frame is over the budget.
    carried = [case.frame(7, 64, tight, at_ns=late - 1100), case.frame(7, 64, tight),
               case.frame(7, 64, tight, at_ns=late - 200)]
    case.line_rate(7, late + 20, late + 2 * cycle, streams[7], short)

    # Egress 4 stalls 100 ns before one boundary and stays stalled across the
    # next, while egress 3 has a guard window
    stall_begin = start + 4 * cycle - 100
    stall_end = stall_begin + 1400
    case.engine.add_stall(4, stall_begin, stall_end)
    case.line_rate(3, start + 20, start + 6 * cycle, streams[3], short, idle_ns=120)
    case.line_rate(4, start + 20, start + 6 * cycle, streams[4], short)
    case.engine.run()
    if [f.fate for f in carried] != ["fwd", "fwd", "drop"]:
        raise ValueError("start: port 7's third frame is not over its budget")

    case.wait(late - 850)
    case.write(0, top_port_reg(7, PORT_CTRL), 1)
    case.wait(stall_begin)
    case.tx_mode(4, READY_LOW)
    case.wait(stall_end)
    case.tx_mode(4, READY_PACED)
    case.drain(late + 7 * cycle)
    case.read(0, top_port_reg(7, PORT_STATUS), 0x1, mask=0x7)
    case.read_part_counters(7, ["rx_frames", "tx_frames", "drop_over_budget"])
    case.read_part_counters(4, ["tx_frames", "drop_tag"])
    case.read(0, top_port_reg(4, OVERRUN_CELLS), 1, 0xFFFFFFFF)
    case.no_leaks(3000)
    case.finish(late + 9 * cycle)
    return case


def overrun():
    case = Case("overrun", seed=3)
    cycle = DEFAULT_CYCLE
    mapping = {p: PERMUTATION[p] for p in range(PORTS)}
    streams = plain_streams(case, mapping)
    # Port 7 receives at T - 100, so its long frames are still arriving when their bin closes
    offset = cycle - 100
    start = start_all(case, range(PORTS), offsets={7: offset})
    for port in range(PORTS):
        case.tx_mode(port, READY_PACED)

    # Every egress port stalls before one boundary, so all eight rotate with leftovers
    boundary = start + 3 * cycle
    for port in range(PORTS):
        case.engine.add_stall(port, boundary - 400, boundary)
    for port in range(7):
        case.line_rate(port, start + 20, start + 4 * cycle, streams[port], mostly_short)
    for rep in range(3):
        edge = start + offset + (rep + 1) * cycle
        case.line_rate(7, edge - cycle + 30, edge - 150, streams[7], short)
        case.frame(7, 1522, streams[7], at_ns=edge - 40)
    case.engine.run()

    for port in range(PORTS):
        if len(case.engine.leftovers(port, boundary)) < 2:
            raise ValueError(f"overrun: egress {port} has too few leftovers at the boundary")
    case.wait(boundary - 400)
    for port in range(PORTS):
        case.tx_mode(port, READY_LOW)
    case.wait(boundary)
    for port in range(PORTS):
        case.tx_mode(port, READY_PACED)
    case.drain(start + 8 * cycle)
    # At most every cell to the port is carried, and only once, at the stalled boundary
    for port in range(PORTS):
        carried = sum(cells(f.length) for f in case.engine.frames if port in f.egress and f.fate == "fwd")
        case.read(0, top_port_reg(port, OVERRUN_CELLS), 1, carried)
    case.read_part_counters(0, ["drop_tag"])
    case.read_part_counters(6, ["rx_frames"])
    case.no_leaks(3000)
    case.finish(start + 12 * cycle)
    return case


def stall():
    case = Case("stall", seed=5)
    cycle = 1400
    healthy = {1: 2, 2: 3, 3: 1}
    streams = plain_streams(case, {0: 0, **healthy})
    to_zero = {}
    for port in range(1, PORTS):
        to_zero[port] = Stream(da=0, vlan=300 + port, egress=0, budget=BIG_BUDGET)
        case.stream(port, 1, to_zero[port])
    start = start_all(case, range(PORTS), cycle=cycle)
    case.engine.cap_exact.add(0)
    case.tx_mode(0, READY_LOW)
    for port in healthy:
        case.tx_mode(port, READY_PACED)

    # Egress 0 stalled: ten long frames from five ports fill it to 240 cells,
    # then an eleventh runs over the cap. The ports start 100 ns apart, so the
    # order of appends, and with it the order of transmission, is fixed.
    fill = []
    for order, port in enumerate((0, 4, 5, 6, 7)):
        stream = streams[0] if port == 0 else to_zero[port]
        fill.append(case.frame(port, 1522, stream, at_ns=start + 20 + 100 * order))
        fill.append(case.frame(port, 1522, stream))
    over = case.frame(0, 1522, streams[0], at_ns=max(f.last_ns for f in fill) + 200)
    contest = over.last_ns + 300

    # Then every ingress port starts a long frame to egress 0 at once
    for port in healthy:
        case.line_rate(port, start + 20, contest - 600, streams[port], mostly_short)
    case.frame(0, 1522, streams[0], at_ns=contest)
    for port in range(1, PORTS):
        case.frame(port, 1522, to_zero[port], at_ns=contest)
    for port in healthy:
        case.line_rate(port, contest + 600, contest + 2 * cycle, streams[port], mostly_short)
    release = contest + 1600
    case.engine.add_stall(0, 0, release)
    case.engine.run()

    # The top holds 240 cells less those read into the partition, never more than 256
    held = 10 * 24 - PARTITION_CELLS
    case.wait(contest - 100)
    case.read(0, top_port_reg(0, CELLS_HELD), held, 256, mask=0xFFF)
    case.wait(contest + 900)
    case.read(0, top_port_reg(0, CELLS_HELD), held, 256, mask=0xFFF)
    case.wait(release)
    case.tx_mode(0, READY_PACED)
    case.drain(release + 6000 + cycle)
    case.read_top_counters(0)
    case.read_part_counters(0, ["tx_frames"])
    case.read_part_counters(4, ["fwd_frames"])
    case.no_leaks(3000)
    case.finish(release + 6000 + 4 * cycle)
    return case


def drops():
    case = Case("drops", seed=7)
    cycle = DEFAULT_CYCLE
    mapping = {0: 1, 1: 0, 2: 3, 4: 5, 5: 4}
    streams = plain_streams(case, mapping)
    streams[3] = Stream(da=stream_da(3, 0), vlan=103, egress=2, budget=BIG_BUDGET)
    case.stream(3, 0, streams[3])
    small = Stream(da=0, vlan=111, egress=0, budget=2 * (128 + WIRE_OVERHEAD))
    case.stream(1, 1, small)
    refill = Stream(da=0, vlan=112, egress=3, budget=BIG_BUDGET)
    case.stream(2, 1, refill)
    start = start_all(case, range(6), caps={p: 4095 for p in range(6)})
    case.engine.cap_exact.update(range(6))

    # MAC errors: error flag, too short, too long, SOF before EOF
    t = start + 30
    case.frame(0, 300, streams[0], at_ns=t)
    case.frame(0, 300, streams[0], error=True)
    case.frame(0, 60, streams[0])
    case.frame(0, 1530, streams[0])
    case.frame(0, 200, streams[0], no_eof=True)
    case.frame(0, 200, streams[0])
    case.frame(0, 100, streams[0])

    # No stream match: unknown address, another VLAN, untagged
    case.frame(3, 100, streams[3], at_ns=t)
    case.frame(3, 100, da=0x0A0B0C0D0E0F, vlan=5)
    case.frame(3, 100, da=0x0A0B0C0D0E0F, vlan=streams[3].vlan)
    case.frame(3, 100, da=streams[3].da, vlan=999)
    case.frame(3, 100, da=streams[3].da, tagged=False)
    case.frame(3, 100, streams[3])

    # Over budget on a second stream of port 1
    for n in range(4):
        case.frame(1, 128, small, at_ns=t + 200 if n == 0 else None)
    case.line_rate(1, t + 600, start + 3 * cycle, streams[1], short)

    case.line_rate(4, t, start + 3 * cycle, streams[4], short)

    # Entry 0 of port 2 is rewritten from egress 3 to egress 4 in mid-traffic
    rewrite = start + 2 * cycle + 200
    moved = Stream(da=streams[2].da, vlan=streams[2].vlan, egress=4, budget=BIG_BUDGET)
    case.line_rate(2, t, start + 3 * cycle, streams[2], short)
    case.engine.add_table(2, {0: moved, 1: refill}, rewrite, rewrite + 4 * RING_MAX_NS)

    case.wait(rewrite)
    case.tables[2][0] = moved
    for word, value in enumerate((moved.da & 0xFFFFFFFF, moved.da >> 32,
                                  moved.vlan | (moved.egress << 16) | (1 << 31), moved.budget)):
        if value:
            case.write(hop_of(2), stream_reg(0, word), value)

    # Just over the length limit, and past the word where a long frame is cut, on every port
    for port in range(6):
        case.frame(port, 1523, case.tables[port][0], at_ns=start + 3 * cycle + 600)
        case.frame(port, 1531, case.tables[port][0])

    # Bursts of two-cell frames with a MAC error on an idle buffer. Ports of one
    # clock phase send the same lengths from the same slot, so their stored
    # cells reach the discard chain in consecutive core cycles, and an append
    # meets the discard walker taking the only cell of the chain.
    burst = start + 5 * cycle + 300
    bad = []
    for group in ((0, 2, 4), (1, 3, 5)):
        slot = max(max(case.links[port].slot_at(burst), case.links[port].free_slot) for port in group)
        for port in group:
            bad.append(case.frame(port, 72, case.tables[port][0], error=True, slot=slot))
            for n in range(1, 12):
                bad.append(case.frame(port, 72 + 5 * n, case.tables[port][0], error=True))
    case.wait(max(f.last_ns for f in bad) + 200)
    case.read_part_counters(0, ["drop_mac_error"])
    case.read_part_counters(1, ["drop_mac_error", "drop_over_budget"])
    case.read_part_counters(3, ["drop_no_match"])
    case.no_leaks(3000)

    # The buffer runs out of cells behind six stalled egress ports without a
    # cap, then drains. The fill takes every free-list entry, so a cell freed
    # twice by the discard walker would be given to two frames here.
    full = max(case.t, start + 5 * cycle + 4 * RING_OP_NS) + 500
    release = full + 9000 + 10 * RING_OP_NS
    for port in range(6):
        case.engine.add_stall(port, full - 200, release)
    offered = []
    for port in range(6):
        stream = refill if port == 2 else streams[port]
        offered += case.line_rate(port, full, full + 8000, stream, fixed(1522))
    case.engine.run()
    case.wait(full - 200)
    for port in range(6):
        case.tx_mode(port, READY_LOW)
    case.wait(full + 9000)
    case.read(0, TOP_FREE_CELLS, 0, 6 * 24, mask=0xFFF)
    case.op(OP_SUM, e=1)
    for port in range(6):
        case.read_top_counters(port, ["drop_no_cell"])
    stored = (CELLS + 6 * PARTITION_CELLS) // 24
    case.op(OP_SUM, c=len(offered) - stored, d=len(offered))
    for port in (0, 4):
        case.read_part_counters(port, ["drop_truncated"])
    case.wait(release)
    for port in range(6):
        case.tx_mode(port, READY_HIGH)
    case.drain(release + 12000)
    case.no_leaks(3000)
    case.finish(release + 14000)
    return case


def resets():
    case = Case("resets", seed=2)
    cycle = DEFAULT_CYCLE
    mapping = {0: 1, 1: 2, 2: 3, 3: 0, 4: 4}
    streams = plain_streams(case, mapping)
    start = start_all(case, range(5))
    probe = top_port_reg(6, GUARD)
    for port in range(5):
        case.tx_mode(port, READY_HIGH)

    # Ring reset while idle, released between a rising and a falling ring edge,
    # then an access in the first ring cycle after
    case.write(0, probe, 0x55)
    release = math.ceil((case.t + 50) / 10) * 10 + 4
    case.reset(RESET_RING, 0)
    case.wait(release)
    case.reset(RESET_RING, 1)
    case.write(0, probe, 0xAA, status=OK | LOST)
    case.read(0, probe, 0xAA)
    case.read(hop_of(6), PART_ID, PART_ID_REG)

    t_tx = start + 3 * cycle + 400
    t_rx = t_tx + 600
    t_rx_south = t_rx + 300
    t_stop = t_rx + 600
    t_run = t_stop + 900
    t_core = t_run + 300 + 14 * RING_OP_NS
    case.engine.add_window("tx", 1, t_tx, t_tx + 100)
    case.engine.add_window("tx", 2, t_tx + 300, t_tx + 400)
    case.engine.add_window("rx", 2, t_rx, t_rx + 100)
    case.engine.add_window("rx", 4, t_rx_south, t_rx_south + 100)
    case.engine.add_window("rx", 3, t_stop, t_run + 20)

    # Port 0 sends an odd number of 64-byte frames before its clock stops, so
    # its receive FIFO pointers are half a lap apart from their reset value
    sent = case.line_rate(0, start + 20, t_core - 600, streams[0], fixed(64))
    if len(sent) % 2 == 0:
        case.frame(0, 64, streams[0])

    # Traffic up to the core reset, with one frame in the first clock after each receive reset
    case.line_rate(1, start + 20, t_core - 1500, streams[1], short)
    case.line_rate(2, start + 20, t_rx - 200, streams[2], short)
    case.frame(2, 400, streams[2], at_ns=t_rx - 60)
    case.frame(2, 64, streams[2], slot=case.links[2].slot_at(t_rx + 100))
    case.line_rate(2, t_rx + 150, t_core - 1500, streams[2], short)
    case.line_rate(4, start + 20, t_rx_south - 200, streams[4], short)
    case.frame(4, 400, streams[4], at_ns=t_rx_south - 60)
    case.frame(4, 64, streams[4], slot=case.links[4].slot_at(t_rx_south + 100))
    case.line_rate(4, t_rx_south + 150, t_core - 1500, streams[4], short)
    case.line_rate(3, start + 20, t_stop - 400, streams[3], short)
    case.frame(3, 1000, streams[3], at_ns=t_stop - 100)
    case.links[3].free_slot = case.links[3].slot_at(t_run)
    case.frame(3, 64, streams[3], slot=case.links[3].slot_at(t_run))
    case.line_rate(3, t_run + 50, t_core - 1500, streams[3], short)

    case.wait(t_tx)
    case.reset(RESET_TX | 1, 0)
    case.wait(t_tx + 100)
    case.reset(RESET_TX | 1, 1)
    case.wait(t_tx + 300)
    case.reset(RESET_TX | 2, 0)
    case.wait(t_tx + 400)
    case.reset(RESET_TX | 2, 1)
    case.wait(t_rx)
    case.reset(RESET_RX | 2, 0)
    case.wait(t_rx + 100)
    case.reset(RESET_RX | 2, 1)

    # The same receive reset on a partition of the south row
    case.wait(t_rx_south)
    case.reset(RESET_RX | 4, 0)
    case.wait(t_rx_south + 100)
    case.reset(RESET_RX | 4, 1)

    # Receive reset of port 3 in mid-frame, its clock stopped before and well after
    case.wait(t_stop)
    case.rx_clock(3, 0)
    case.wait(t_stop + 50)
    case.reset(RESET_RX | 3, 0)
    case.wait(t_stop + 150)
    case.reset(RESET_RX | 3, 1)
    case.read(hop_of(3), PORT_INFO, 0x100, mask=0x100)
    case.wait(t_run)
    case.rx_clock(3, 1)

    # Counters of the reset events, before the core reset clears them
    case.read_part_counters(1, ["drop_tx_reset"], epoch=0)
    case.read_part_counters(2, ["drop_tx_reset"], epoch=0)
    case.read_part_counters(2, ["drop_truncated"], epoch=0)
    case.read_part_counters(3, ["drop_truncated"], epoch=0)
    case.read_part_counters(4, ["drop_truncated"], epoch=0)

    # Entries 1 to 7 of port 3 are filled, and must read as zero after the core reset
    spare = list(range(1, 8))
    case.fill(3, spare, 0, 0xFFF, 7, {e: 0xFFFFFF - 5 * e for e in spare}, address=False)

    # Core reset with port 0's receive clock stopped between frames
    case.write(0, probe, 0x33)
    case.wait(t_core - 100)
    case.rx_clock(0, 0)
    case.wait(t_core)
    case.reset(RESET_CORE, 0)
    case.wait(t_core + 100)
    case.reset(RESET_CORE, 1)
    case.op(OP_GATE, addr=0xF)
    case.read(0, probe, 0, status=OK | IN_RESET)
    case.poll(0, TOP_ENGINE_STATUS, 1, 1, 1, INIT_NS)
    case.read(0, probe, 0)
    case.write(0, probe, 0x44)
    case.read(0, probe, 0x44)

    # Ports 0 and 1 are configured again, then port 0's clock returns
    for port in range(5):
        case.engine.schedules[port][0].valid_to = t_core
    case.staged = {p: {} for p in range(PORTS)}
    case.tables = {p: {} for p in range(PORTS)}
    again_streams = {0: Stream(da=0, vlan=100, egress=1, budget=BIG_BUDGET),
                     1: Stream(da=0, vlan=101, egress=0, budget=BIG_BUDGET)}
    for port, stream in again_streams.items():
        case.stream(port, 0, stream)
    reset_end = case.t
    case.engine.add_core_reset(t_core, reset_end)
    for port in range(5):
        for version in case.engine.tables[port]:
            if version.commit_lo < t_core:
                version.valid_to = min(version.valid_to, t_core)
    again = start_all(case, [0, 1])
    case.rx_clock(0, 1)
    for port in (0, 1):
        case.line_rate(port, again + 20, again + 2 * cycle, again_streams[port], short)
    case.engine.run()
    for entry in spare:
        case.read_entry(3, entry, (2, 3))

    case.drain(again + 6 * cycle)
    case.read_part_counters(0, ["rx_frames", "fwd_frames"])
    case.read_part_counters(1, ["tx_frames"])
    case.no_leaks(3000)
    case.finish(again + 8 * cycle)
    return case


def fill():
    case = Case("fill", seed=9)
    unknown = dict(da=0x0A0B0C0D0E0F, vlan=77)

    # With core_clk held the receive FIFO of 8 words only fills. Seven words
    # go in, and the eighth entry takes only a closing word: a 64-byte frame
    # fits whole, a longer one is cut at its eighth word, and a SOF that finds
    # the FIFO full is lost with its frame. No schedule runs, because the held
    # clock makes time_ns jump. Frames match no stream, so every frame that
    # reaches the parser is counted as truncated or as unmatched. Every port
    # sends the same frames.
    begin = case.t + 300
    counted = [case.frame(port, 64, at_ns=begin, **unknown) for port in range(PORTS)]

    # A frame that takes the last entry, then one that finds the FIFO full
    held = max(f.last_ns for f in counted) + 200
    whole = [case.frame(port, 64, at_ns=held + 30, **unknown) for port in range(PORTS)]
    lost = [case.frame(port, 100, **unknown) for port in range(PORTS)]
    resume = max(f.last_ns for f in lost) + 40
    case.wait(held)
    case.core_clock(0)
    case.wait(resume)
    case.core_clock(1)

    # A frame cut at the entry kept free
    held = resume + 200
    cut = [case.frame(port, 200, at_ns=held + 30, **unknown) for port in range(PORTS)]
    resume = max(f.last_ns for f in cut) + 40
    case.wait(held)
    case.core_clock(0)
    case.wait(resume)
    case.core_clock(1)

    # A frame whose SOF falls in a receive reset is not seen at all. Its tail
    # arrives after the reset, with core_clk held, and must leave the FIFO
    # empty for the 64-byte frame behind it.
    reset = resume + 200
    tail = [case.frame(port, 1522, at_ns=reset + 20, **unknown) for port in range(PORTS)]
    behind = [case.frame(port, 64, **unknown) for port in range(PORTS)]
    held = reset + 250
    resume = max(f.last_ns for f in behind) + 40
    assert max(f.first_ns for f in tail) < reset + 100 and min(f.last_ns for f in tail) > held + 200
    case.wait(reset)
    for port in range(PORTS):
        case.reset(RESET_RX | port, 0)
    case.wait(reset + 100)
    for port in range(PORTS):
        case.reset(RESET_RX | port, 1)
    case.wait(held)
    case.core_clock(0)
    case.wait(resume)
    case.core_clock(1)

    # Seen: counted, whole, cut and behind. Unmatched: all of them but cut.
    case.wait(resume + 300)
    for port in range(PORTS):
        case.read(hop_of(port), PART_COUNTERS["rx_frames"], 4)
        case.read(hop_of(port), PART_COUNTERS["drop_truncated"], 1)
    hop = hop_of(0)
    case.read(hop, PART_COUNTERS["drop_no_match"], 3)
    case.read(hop, PART_COUNTERS["drop_mac_error"], 0)

    # A write held at the node while core_clk is stopped survives a ring
    # reset and is performed once when the clock returns. A request that
    # meets it unfinished is refused with status 1 and not performed.
    held = case.t + 100
    case.wait(held)
    case.core_clock(0)
    case.write(hop, stream_reg(7, 3), 0x1234, status=LOST)
    case.reset(RESET_RING, 0)
    case.wait(case.t + 100)
    case.reset(RESET_RING, 1)
    case.wait(case.t + 50)
    case.write(hop, stream_reg(7, 3), 0x5678, status=IN_RESET)
    case.core_clock(1)
    case.wait(case.t + 100)
    case.read(hop, stream_reg(7, 3), 0x1234)
    case.read(hop, stream_reg(7, 2), 0)

    # Every port then sends two-cell frames at line rate with core_clk slowed
    # to 2.9 ns. That asks the enqueue for 1.6 cells per core cycle, where it
    # grants one, so last cells wait behind full output buffers. Every frame
    # is over its budget of 64 wire bytes, or cut by a full receive FIFO, and
    # none may be stored. Steps of 2 and 3 ns keep the schedules exact.
    streams = {}
    for ingress in range(PORTS):
        streams[ingress] = Stream(da=0, vlan=400 + ingress, egress=PERMUTATION[ingress], budget=64)
        case.stream(ingress, 0, streams[ingress])
    start = start_all(case, range(PORTS))
    slow = start + 200
    for ingress in range(PORTS):
        case.line_rate(ingress, slow + 100, slow + 1600, streams[ingress], lambda rng: rng.randint(65, 80))
    case.engine.run()
    if any(f.fate != "drop" for f in case.engine.frames):
        raise ValueError("fill: a frame is expected to leave")
    case.wait(slow)
    case.core_clock(1, 2900)
    case.wait(slow + 1900)
    case.core_clock(1, round(CORE_PERIOD_NS * 1000))

    # Stored frames would drain by the fourth boundary after the start
    case.wait(start + 5 * DEFAULT_CYCLE)
    case.read(hop, PART_COUNTERS["fwd_frames"], 0)
    case.read(hop, PART_COUNTERS["drop_over_budget"], 1, 0xFFFFFFFF)
    case.no_leaks(3000)
    case.finish(case.t + 2000)
    return case


# ----------------------------------------------------------------------------
# Stops, restarts and commits to a running port
# ----------------------------------------------------------------------------

# Port 1 sends to port 0, whose partition is the one that the partition's
# sign-off observes
EGRESS = 0
INGRESS = 1

# A ring write lands at the top about 45 ns after its control step. The
# stops' steps are timed from their boundary, the commits' before it.
CUT_STOP_NS = 140
TAG_STOP_NS = 100
COMMIT_BEFORE_NS = 120

# Commits to a running port: its cycle, guard before the first commit,
# cycles of traffic and idle time after each frame of a sender
COMMIT_CYCLE = 1100
COMMIT_GUARD_NS = 200
COMMIT_CYCLES = 22
COMMIT_IDLE_NS = 450

# Cycle in which each RUN write lands, cycles from that one to S, and the new G
COMMITS = [(2, 4, 150), (8, 5, 200), (15, 4, 120)]

# A stop or a commit lands about 45 ns after this step into its cycle
HOLD_STOP_NS = 400


def free_after(case, egress, frames, not_before, stop_ns, restart):
    # Frames whose bin waits across a stop or a commit: any order, no latest start
    for frame in frames:
        if egress in frame.egress and frame.fate == "fwd":
            frame.free = True
            frame.latest = 0
            frame.drain = max(case.engine.held_drain(egress, frame, stop_ns, restart), not_before)


def restart_cut():
    case = Case("restart_cut", seed=21)
    stream = Stream(da=0, vlan=500, egress=EGRESS, budget=BIG_BUDGET)
    case.stream(INGRESS, 0, stream)
    start_all(case, [EGRESS, INGRESS])
    schedule = case.schedules[EGRESS]

    # A, B, C and D back to back in receive cycle k, draining in cycle k + 2
    k = 1
    burst = [case.frame(INGRESS, 692, stream, at_ns=schedule.rx_boundary(k) + 100)]
    burst += [case.frame(INGRESS, length, stream) for length in (1409, 64, 68)]
    drain = schedule.tx_boundary(k + 2)

    # Six more frames in the next three receive cycles. The 187-byte frame
    # heads the bin that drains first after the restart.
    later = []
    for cycle_offset, lengths in ((1, (187, 300)), (2, (64, 500)), (3, (128, 1000))):
        at = schedule.rx_boundary(k + cycle_offset) + 100
        later += [case.frame(INGRESS, lengths[0], stream, at_ns=at), case.frame(INGRESS, lengths[1], stream)]
    case.engine.run()

    # RUN = 0 lands about 180 ns after the boundary, once the top has begun
    # B and while A is still on the MAC. The port starts again four cycles
    # after the one it stopped in.
    restart = Schedule(start=schedule.tx_boundary(k + 6), index=(k + 6) % 3)
    free_after(case, EGRESS, burst[1:] + later, restart.start, drain + CUT_STOP_NS, restart)
    case.wait(drain + CUT_STOP_NS)
    case.stop(EGRESS)
    case.wait(restart.start - 4 * RING_OP_NS - 400)
    case.recommit(EGRESS, restart)

    case.drain(restart.start + 5 * DEFAULT_CYCLE)
    case.read_part_counters(EGRESS, ["tx_frames", "drop_tag"])
    case.no_leaks(3000)
    case.finish(restart.start + 7 * DEFAULT_CYCLE)
    return case


def restart_tag():
    case = Case("restart_tag", seed=22)
    stream = Stream(da=0, vlan=501, egress=EGRESS, budget=BIG_BUDGET)
    case.stream(INGRESS, 0, stream)
    start_all(case, [EGRESS, INGRESS])
    schedule = case.schedules[EGRESS]

    # 24 one-cell frames in receive cycle k
    k = 1
    frames = [case.frame(INGRESS, 64, stream, at_ns=schedule.rx_boundary(k) + 100)]
    frames += [case.frame(INGRESS, 64, stream) for _ in range(23)]
    drain = schedule.tx_boundary(k + 2)
    case.engine.run()

    # RUN = 0 lands about 150 ns into the drain, so the frames read before
    # it wait in the partition. The restart five cycles on moves the draining
    # bin two on.
    restart = Schedule(start=schedule.tx_boundary(k + 7), index=(k + 7) % 3)
    free_after(case, EGRESS, frames, drain, drain + TAG_STOP_NS, restart)
    case.wait(drain + TAG_STOP_NS)
    case.stop(EGRESS)
    case.wait(restart.start - 4 * RING_OP_NS - 400)
    case.recommit(EGRESS, restart)

    case.drain(restart.start + 4 * DEFAULT_CYCLE)
    case.read_part_counters(EGRESS, ["tx_frames", "drop_tag"])
    case.no_leaks(3000)
    case.finish(restart.start + 6 * DEFAULT_CYCLE)
    return case


def tx_reset_count():
    case = Case("tx_reset_count", seed=23)
    stream = Stream(da=0, vlan=502, egress=EGRESS, budget=BIG_BUDGET)
    case.stream(INGRESS, 0, stream)
    start_all(case, [EGRESS, INGRESS])
    schedule = case.schedules[EGRESS]
    case.tx_mode(EGRESS, READY_LOW)

    # Six one-cell frames of one bin: one offered on the MAC, one in the
    # transmit FIFO, one partly in it and three in the cell buffer
    k = 1
    frames = [case.frame(INGRESS, 64, stream, at_ns=schedule.rx_boundary(k) + 100)]
    frames += [case.frame(INGRESS, 64, stream) for _ in range(5)]
    drain = schedule.tx_boundary(k + 2)
    case.engine.run()

    # None of them may leave
    for frame in frames:
        frame.fate = "drop"
        frame.must = False

    reset = drain + 500
    case.wait(reset)
    case.reset(RESET_TX | EGRESS, 0)
    case.wait(reset + 1000)
    case.reset(RESET_TX | EGRESS, 1)
    case.tx_mode(EGRESS, READY_HIGH)

    # Three frames reached the FIFO and all six are lost. The one cut on the
    # MAC counts in both (interface reference, section 6.2).
    case.wait(reset + 3000)
    hop = hop_of(EGRESS)
    case.read(hop, PART_COUNTERS["tx_frames"], 3)
    case.read(hop, PART_COUNTERS["drop_tx_reset"], 6)
    case.no_leaks(3000)
    case.finish(case.t + 2000)
    return case


def commit_cut():
    case = Case("commit_cut", seed=24)
    cycle = COMMIT_CYCLE
    senders = [1, 2, 3, 4]
    streams = {}
    for port in senders:
        streams[port] = Stream(da=0, vlan=510 + port, egress=EGRESS, budget=BIG_BUDGET)
        case.stream(port, 0, streams[port])

    # The bins wait from each commit to its start, so the egress port is
    # given half the buffer
    start = start_all(case, [EGRESS] + senders, cycle=cycle, caps={EGRESS: CELLS // 2},
                      guards={EGRESS: COMMIT_GUARD_NS})
    schedule = case.schedules[EGRESS]
    case.tx_mode(EGRESS, READY_SLOW)

    # Frames of two to five cells, a little more than the slow MAC takes
    # outside the guard, so the draining bin holds frames at every boundary
    end = start + COMMIT_CYCLES * cycle
    frames = []
    for port in senders:
        frames += case.line_rate(port, start + 20, end, streams[port], lambda rng: rng.randint(65, 320),
                                 idle_ns=COMMIT_IDLE_NS)
    case.engine.run()
    for frame in frames:
        frame.latest = 0

    # RUN = 1 again with the same T and R, a new guard and a start on the
    # grid 3 or 4 boundaries after the commit. Each RUN write lands in the
    # guard window, where the partition is full and the top waits for a
    # credit, mostly in the middle of a frame. The schedule registers are
    # read only at a commit, so they are written ahead of RUN.
    for m, ahead, guard in COMMITS:
        at = schedule.tx_boundary(m + 1) - COMMIT_BEFORE_NS
        again = Schedule(start=schedule.tx_boundary(m + ahead), index=(m + ahead) % 3, cycle=cycle, guard=guard)
        case.wait(at - 3 * RING_OP_NS - 100)
        case.write(0, top_port_reg(EGRESS, START_LO), again.start & 0xFFFFFFFF)
        case.write(0, top_port_reg(EGRESS, START_INDEX), again.index)
        case.write(0, top_port_reg(EGRESS, GUARD), again.guard)
        case.wait(at)
        case.write(0, top_port_reg(EGRESS, PORT_CTRL), 1)
        case.gate(EGRESS, again)
        free_after(case, EGRESS, [f for f in frames if at - 2 * cycle <= f.drain < again.start + 2 * cycle], 0,
                   at, again)

    # The commits hold the bins for some cycles, so the backlog takes long to clear
    case.drain(end + 20 * cycle)
    case.read_part_counters(EGRESS, ["tx_frames", "drop_tag"])
    case.read_top_counters(EGRESS, ["drop_over_cap"])
    case.no_leaks(3000)
    case.finish(end + 22 * cycle)
    return case


def hold(name, seed, vlan, commit):
    case = Case(name, seed=seed)
    stream = Stream(da=0, vlan=vlan, egress=EGRESS, budget=BIG_BUDGET)
    case.stream(INGRESS, 0, stream)
    start_all(case, [EGRESS, INGRESS])
    schedule = case.schedules[EGRESS]

    # Three frames in receive cycle c + 1 go to bin c mod 3, which drains
    # in cycle c and is empty when the port stops there
    c = 1
    frames = [case.frame(INGRESS, 300, stream, at_ns=schedule.rx_boundary(c + 1) + 100)]
    frames += [case.frame(INGRESS, length, stream) for length in (500, 200)]
    case.engine.run()
    if any(f.fate != "fwd" or f.drain != schedule.tx_boundary(c + 3) for f in frames):
        raise ValueError(f"{name}: the frames do not drain in cycle c + 3")

    # S and I are written while the port runs, so that RUN = 1 lands in
    # cycle c and the restart moves the draining bin to (c + 2) mod 3
    restart = Schedule(start=schedule.tx_boundary(c + 2), index=(c + 2) % 3)
    stop = schedule.tx_boundary(c) + HOLD_STOP_NS
    case.wait(stop - 2 * RING_OP_NS - 100)
    case.write(0, top_port_reg(EGRESS, START_LO), restart.start & 0xFFFFFFFF)
    case.write(0, top_port_reg(EGRESS, START_INDEX), restart.index)
    case.wait(stop)
    if not commit:
        case.stop(EGRESS)
    case.write(0, top_port_reg(EGRESS, PORT_CTRL), 1)
    case.gate(EGRESS, restart)

    # No cell is carried at the restart, since the old draining bin held nothing
    case.drain(schedule.tx_boundary(c + 5))
    case.read(0, top_port_reg(EGRESS, OVERRUN_CELLS), 0)
    case.read_part_counters(EGRESS, ["tx_frames", "drop_tag"])
    case.no_leaks(3000)
    case.finish(schedule.tx_boundary(c + 7))
    return case


def restart_hold():
    return hold("restart_hold", 26, 503, commit=False)


def commit_hold():
    return hold("commit_hold", 27, 504, commit=True)


# Every other port sends to EGRESS. RUN = 0 lands about 45 ns after its
# step, while the top reads the third long frame.
STOP_SENDERS = [port for port in range(PORTS) if port != EGRESS]
STOP_NS = 1040
BEGUN_LENGTH = 1500
SMALL_FRAMES = 6
SMALL_LEAD_NS = 8


def stop_append(name, seed, vlan, ahead):
    case = Case(name, seed=seed)
    streams = {}
    for port in STOP_SENDERS:
        streams[port] = Stream(da=0, vlan=vlan + port, egress=EGRESS, budget=BIG_BUDGET)
        case.stream(port, 0, streams[port])
    start_all(case, range(PORTS))
    schedule = case.schedules[EGRESS]

    # Three long frames of receive cycle c - 2 drain in cycle c. The third
    # is still being read when the stop lands, until past boundary c + 1.
    c = 2
    begun = [case.frame(port, BEGUN_LENGTH, streams[port], at_ns=schedule.rx_boundary(c - 2) + 100 + 50 * n)
             for n, port in enumerate(STOP_SENDERS[:3])]

    # Short frames of receive cycle c + 1 join the stopped port's draining
    # bin, c mod 3, while the top still walks the begun frame. The senders'
    # frames end together, so the appends come in bursts of seven consecutive
    # core cycles about 24 cycles apart. The walk steps every 18 or 19
    # cycles, so at least one of any five steps falls in a burst.
    small = []
    for port in STOP_SENDERS:
        small.append(case.frame(port, 64, streams[port], at_ns=schedule.rx_boundary(c + 1) + SMALL_LEAD_NS))
        small += [case.frame(port, 64, streams[port]) for _ in range(SMALL_FRAMES - 1)]
    case.engine.run()
    if any(f.fate != "fwd" or f.drain != schedule.tx_boundary(c) for f in begun):
        raise ValueError(f"{name}: the long frames do not drain in cycle c")
    if any(f.fate != "fwd" or f.drain != schedule.tx_boundary(c + 3) for f in small):
        raise ValueError(f"{name}: the short frames do not drain in cycle c + 3")

    # S and I are written while the port runs, and RUN = 1 follows RUN = 0.
    # A start on cycle c + 2 moves the draining bin, one on c + 3 keeps it.
    restart = Schedule(start=schedule.tx_boundary(c + ahead), index=(c + ahead) % 3)
    stop = schedule.tx_boundary(c) + STOP_NS
    case.wait(stop - 2 * RING_OP_NS - 100)
    case.write(0, top_port_reg(EGRESS, START_LO), restart.start & 0xFFFFFFFF)
    case.write(0, top_port_reg(EGRESS, START_INDEX), restart.index)
    case.wait(stop)
    case.stop(EGRESS)
    case.write(0, top_port_reg(EGRESS, PORT_CTRL), 1)
    case.gate(EGRESS, restart)

    # The cells held at the stop are all read before the restart, so none is carried
    case.drain(schedule.tx_boundary(c + 5))
    case.read(0, top_port_reg(EGRESS, OVERRUN_CELLS), 0)
    case.read_part_counters(EGRESS, ["tx_frames", "drop_tag"])
    case.no_leaks(3000)
    case.finish(schedule.tx_boundary(c + 7))
    return case


def stop_append_move():
    return stop_append("stop_append_move", 28, 530, ahead=2)


def stop_append_same():
    return stop_append("stop_append_same", 29, 540, ahead=3)


# ----------------------------------------------------------------------------
# Budget of a frame over two receive boundaries
# ----------------------------------------------------------------------------

AGE_INGRESS = 0
AGE_EGRESS = 1
AGE_BUDGET = 1600

# Control steps fall on whole ns. A receive clock is stopped or started at
# least this far from its rising edges, so the words taken are known.
EDGE_CLEAR_NS = 0.5


def clear_of_edges(port, t):
    t = math.ceil(t)
    while True:
        into = (t - rx_phase_ns(port)) % RX_PERIOD_NS
        if EDGE_CLEAR_NS <= into <= RX_PERIOD_NS - EDGE_CLEAR_NS:
            return t
        t += 1


def held_frame(case, frame, stop_ns, run_ns):
    # The words from the stop on wait on the pins and go on at the first
    # rising edge after run_ns
    link = case.links[frame.ingress]
    taken = link.slot_at(stop_ns) - frame.slot
    last = link.slot_at(run_ns) + words(frame.length) - 1 - taken
    if not 0 < taken < words(frame.length):
        raise ValueError(f"frame {frame.ident}: the receive clock does not stop inside it")
    frame.last_ns = rx_time(frame.ingress, last)
    link.wire = 8 * (last + 1) + WIRE_OVERHEAD
    link.free_slot = last + 2


def budget_age():
    case = Case("budget_age", seed=25)
    stream = Stream(da=0, vlan=520, egress=AGE_EGRESS, budget=AGE_BUDGET)
    case.stream(AGE_INGRESS, 0, stream)
    start_all(case, [AGE_INGRESS, AGE_EGRESS])
    schedule = case.schedules[AGE_INGRESS]

    # W takes 1020 of the 1600 wire bytes of receive cycle k. X follows in
    # k, and its clock stops after some words and starts again in k + 2.
    k = 1
    case.frame(AGE_INGRESS, 1000, stream, at_ns=schedule.rx_boundary(k) + 100)
    late = case.frame(AGE_INGRESS, 700, stream)
    stop = clear_of_edges(AGE_INGRESS, late.first_ns + 60)
    run = clear_of_edges(AGE_INGRESS, schedule.rx_boundary(k + 2) + 100)
    held_frame(case, late, stop, run)

    # Y and Z fill 1540 bytes of cycle k + 2, which X may not have charged
    after = [case.frame(AGE_INGRESS, 700, stream), case.frame(AGE_INGRESS, 800, stream)]
    case.engine.run()
    if late.fate != "drop" or any(f.fate != "fwd" for f in after):
        raise ValueError("budget_age: X must be the only frame over budget")
    if after[-1].last_ns >= schedule.rx_boundary(k + 3):
        raise ValueError("budget_age: Y and Z run past receive cycle k + 2")

    case.wait(stop)
    case.rx_clock(AGE_INGRESS, 0, hold=True)
    case.wait(run)
    case.rx_clock(AGE_INGRESS, 1, hold=True)

    case.drain(schedule.rx_boundary(k + 6))
    case.read_part_counters(AGE_INGRESS, ["rx_frames", "fwd_frames", "drop_over_budget", "drop_truncated"])
    case.no_leaks(3000)
    case.finish(schedule.rx_boundary(k + 8))
    return case


# ----------------------------------------------------------------------------
# Free lists across a core reset
# ----------------------------------------------------------------------------

# Cycle of both parts. Each receive cycle of 2000 ns holds three frames of
# 1522 bytes and two of about 800, 98 cells, and an egress port holds about
# 2 C(p) of them (section 7)
LAPS_CYCLE = 2000
LAPS_CYCLES_BEFORE = 2
LAPS_CYCLES_AFTER = 6


def reset_laps():
    # Traffic before a core reset leaves every free list's pointers part of
    # the way round its 256 entries. After the reset the lists must start
    # again from their first entry: each port then receives the same traffic
    # for six cycles, so every list goes round more than twice while the
    # buffer holds up to about 1,580 cells, and every frame is checked whole.
    case = Case("reset_laps", seed=31)
    cycle = LAPS_CYCLE
    mapping = {p: PERMUTATION[p] for p in range(PORTS)}
    streams = plain_streams(case, mapping)
    start = start_all(case, range(PORTS), cycle=cycle)
    for port in range(PORTS):
        case.tx_mode(port, READY_HIGH)
    for port in range(PORTS):
        case.tiled(port, case.schedules[port], 0, LAPS_CYCLES_BEFORE, streams[port], fixed(1522))
    # Every frame is sent by the fourth boundary after its cycle
    case.wait(start + (LAPS_CYCLES_BEFORE + 3) * cycle)
    case.no_leaks(3000)
    case.read_part_counters(2, ["tx_frames"], epoch=0)

    # Core reset while idle
    t_core = case.start_time(margin=100)
    case.wait(t_core)
    case.reset(RESET_CORE, 0)
    case.wait(t_core + 100)
    case.reset(RESET_CORE, 1)
    case.op(OP_GATE, addr=0xF)
    case.poll(0, TOP_ENGINE_STATUS, 1, 1, 1, INIT_NS)
    case.no_leaks(3000)
    for port in range(PORTS):
        case.engine.schedules[port][0].valid_to = t_core
    case.staged = {p: {} for p in range(PORTS)}
    case.tables = {p: {} for p in range(PORTS)}
    for port in range(PORTS):
        for version in case.engine.tables[port]:
            version.valid_to = min(version.valid_to, t_core)
    streams = plain_streams(case, mapping, entry=1)
    case.engine.add_core_reset(t_core, case.t)
    again = start_all(case, range(PORTS), cycle=cycle)
    for port in range(PORTS):
        case.tiled(port, case.schedules[port], 0, LAPS_CYCLES_AFTER, streams[port], fixed(1522))
    case.engine.run()
    if any(f.fate != "fwd" for f in case.engine.frames):
        raise ValueError("reset_laps: every frame is expected to leave")
    if case.engine.peak_total < 1400:
        raise ValueError(f"reset_laps: the buffer holds only {case.engine.peak_total} cells at its fullest")

    case.drain(again + (LAPS_CYCLES_AFTER + 3) * cycle)
    case.read_part_counters(2, ["rx_frames", "tx_frames"])
    case.no_leaks(3000)
    case.finish(again + (LAPS_CYCLES_AFTER + 5) * cycle)
    return case


RUNS = [workload, resets, overrun, stall, offsets, drops, start_case, fill, restart_cut, restart_tag,
        tx_reset_count, commit_cut, budget_age, restart_hold, commit_hold, stop_append_move, stop_append_same,
        reset_laps]


def main():
    names = sys.argv[1:]
    for build in RUNS:
        case = build()
        if names and case.name not in names:
            continue
        case.write_files()
        frames = case.engine.frames
        forwarded = sum(1 for f in frames if f.must)
        maybe = sum(1 for f in frames if f.fate == "may")
        line = f"{case.name:12s} frames {len(frames):5d} must {forwarded:5d} may {maybe:4d} ops {len(case.ops):4d}"
        if hasattr(case, "expected_figure"):
            line += f" model fwd_gbps {case.expected_figure:.2f}"
        print(line)


if __name__ == "__main__":
    main()
