# ============================================================================
# cqf_model.py : transaction-level reference model of the engine
# ============================================================================

import math
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Clocks and fixed figures
# ----------------------------------------------------------------------------

CORE_PERIOD_NS = 1.111
RX_PERIOD_NS = 2.5597
TX_PERIOD_NS = 2.56
RING_PERIOD_NS = 10.0

PORTS = 8
BINS = 3
CELLS = 2048
CELL_BYTES = 64
MAX_FRAME_CELLS = 24
WIRE_OVERHEAD = 20
MIN_FRAME = 64
MAX_FRAME = 1522

# Latency from a frame's last word at the MAC pins to its append: 13 to 23
# core cycles, and the receive offset range is taken with L = 26 ns
APPEND_LATENCY_NS = 26.0
APPEND_EARLIEST_NS = 13 * CORE_PERIOD_NS

# Timing margins
BOUNDARY_FUZZ_NS = 4.0
ORDER_FUZZ_NS = 40.0
TX_LATENCY_NS = 30.0
GATE_FUZZ_NS = 12.0
SPILL_MARGIN_NS = 100.0
BUDGET_NEVER_BINDS = 1 << 23
CAP_MARGIN_CELLS = 32
# Cells already read into a partition: four in its transmit buffer, two in its FIFO
PARTITION_CELLS = 6
FULL_MARGIN_CELLS = 96
TX_RESET_REACH_NS = 300.0


def rx_phase_ns(port):
    return 0.400 + 1.160 * (port % 2)


def tx_phase_ns(port):
    return 0.700 + 1.150 * (port % 2)


def rx_time(port, slot):
    return rx_phase_ns(port) + slot * RX_PERIOD_NS


def words(length):
    return (length + 7) // 8


def cells(length):
    return (length + CELL_BYTES - 1) // CELL_BYTES


def hop_of(port):
    return port + 1 if port < 4 else 12 - port


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

TOP_ID = 0x000
TOP_FREE_CELLS = 0x001
TOP_ENGINE_STATUS = 0x002
PORT_BASE = 0x100
PORT_STRIDE = 0x20
PORT_CTRL = 0x00
START_LO = 0x01
START_HI = 0x02
START_INDEX = 0x03
CYCLE_TIME = 0x04
RX_OFFSET = 0x05
GUARD = 0x06
CELL_CAP = 0x07
PORT_STATUS = 0x08
CELLS_HELD = 0x09
OVERRUN_CELLS = 0x10
DROP_OVER_CAP = 0x11
DROP_NO_CELL = 0x12

PART_ID = 0x000
PORT_INFO = 0x001
PART_COUNTERS = {
    "rx_frames": 0x010,
    "fwd_frames": 0x011,
    "drop_no_match": 0x012,
    "drop_mac_error": 0x013,
    "drop_over_budget": 0x014,
    "drop_truncated": 0x015,
    "tx_frames": 0x016,
    "drop_tag": 0x017,
    "drop_tx_reset": 0x018,
}
STREAM_BASE = 0x100

DEFAULT_CYCLE = 1200
DEFAULT_CAP = 256


def top_port_reg(port, offset):
    return PORT_BASE + PORT_STRIDE * port + offset


def stream_reg(entry, word):
    return STREAM_BASE + 4 * entry + word


# ----------------------------------------------------------------------------
# Configuration and traffic
# ----------------------------------------------------------------------------

@dataclass
class Schedule:
    start: int
    index: int = 0
    cycle: int = DEFAULT_CYCLE
    offset: int = 0
    guard: int = 0
    cap: int = DEFAULT_CAP
    valid_from: float = 0.0
    valid_to: float = math.inf

    def tx_boundary(self, m):
        return self.start + (m - self.index) * self.cycle

    def rx_cycle(self, t):
        return self.index + math.floor((t - self.start - self.offset) / self.cycle)

    def rx_boundary(self, k):
        return self.start + self.offset + (k - self.index) * self.cycle


@dataclass
class Stream:
    da: int
    vlan: int
    egress: int
    budget: int
    valid: bool = True


@dataclass
class TableVersion:
    entries: dict
    commit_lo: float
    commit_hi: float
    valid_to: float = math.inf


@dataclass
class Frame:
    ident: int
    ingress: int
    slot: int
    length: int
    da: int
    vlan: int = 0
    tagged: bool = False
    error: bool = False
    no_eof: bool = False
    strict: bool = False
    first_ns: float = 0.0
    last_ns: float = 0.0
    # outcome
    fate: str = ""
    must: bool = False
    egress: set = field(default_factory=set)
    drain: float = 0.0
    drain_alt: bool = False
    append: float = 0.0
    latest: float = 0.0
    causes: set = field(default_factory=set)


@dataclass
class Window:
    kind: str
    port: int
    begin: float
    end: float


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self):
        self.schedules = {p: [] for p in range(PORTS)}
        self.tables = {p: [] for p in range(PORTS)}
        self.frames = []
        self.stalls = []
        self.windows = []
        self.core_resets = []
        self.cap_exact = set()
        self.counters = {}

    # configuration
    def add_schedule(self, port, schedule):
        self.schedules[port].append(schedule)

    def add_table(self, port, entries, commit_lo, commit_hi=None, valid_to=math.inf):
        if commit_hi is None:
            commit_hi = commit_lo
        if self.tables[port]:
            last = self.tables[port][-1]
            if last.valid_to == math.inf:
                last.valid_to = commit_hi
        self.tables[port].append(TableVersion(dict(entries), commit_lo, commit_hi, valid_to))

    def add_frame(self, frame):
        frame.first_ns = rx_time(frame.ingress, frame.slot)
        frame.last_ns = rx_time(frame.ingress, frame.slot + words(frame.length) - 1)
        self.frames.append(frame)

    def add_stall(self, egress, begin, end=math.inf):
        self.stalls.append((egress, begin, end))

    def add_window(self, kind, port, begin, end):
        self.windows.append(Window(kind, port, begin, end))

    def add_core_reset(self, begin, end):
        self.core_resets.append((begin, end))
        self.windows.append(Window("core", -1, begin, end))

    # lookups
    def schedule_at(self, port, t):
        for schedule in self.schedules[port]:
            if schedule.valid_from <= t < schedule.valid_to:
                return schedule
        return None

    def tables_at(self, port, t):
        # Inside a commit window both the old and the new entry may be used
        return [v for v in self.tables[port]
                if v.commit_lo - BOUNDARY_FUZZ_NS <= t < v.valid_to + BOUNDARY_FUZZ_NS]

    def stalled(self, egress, t):
        return any(e == egress and b <= t < x for e, b, x in self.stalls)

    def leftovers(self, egress, boundary):
        return [f for f in self.frames if egress in f.egress and f.fate == "fwd"
                and f.drain < boundary <= f.pred_start]

    def next_stall(self, egress, t):
        return min([b for e, b, x in self.stalls if e == egress and b >= t], default=math.inf)

    def stall_end(self, egress, t):
        for e, b, x in self.stalls:
            if e == egress and b <= t < x:
                return x
        return t

    def epoch(self, t):
        return sum(1 for begin, end in self.core_resets if t >= begin)

    # per-frame decisions
    def classify(self, frame):
        versions = self.tables_at(frame.ingress, frame.first_ns)
        matches = []
        for version in versions:
            hit = None
            for entry, stream in sorted(version.entries.items()):
                if stream.valid and stream.da == frame.da and stream.vlan == (frame.vlan if frame.tagged else 0):
                    hit = (entry, stream)
                    break
            matches.append(hit)
        return matches

    def mac_error(self, frame):
        return frame.error or frame.no_eof or frame.length < MIN_FRAME or frame.length > MAX_FRAME

    def drain_of(self, frame, egress, strict=True):
        rx = self.schedule_at(frame.ingress, frame.first_ns)
        tx = self.schedule_at(egress, frame.first_ns)
        # A frame taken while the port is pending belongs to receive cycle I - 1
        opened = max(rx.valid_from, rx.start + rx.offset - rx.cycle) if rx else 0
        if rx is None or tx is None or frame.first_ns < opened:
            raise ValueError(f"frame {frame.ident}: a port is not running at {frame.first_ns:.1f} ns")
        k = rx.rx_cycle(frame.first_ns)
        near = False
        if frame.first_ns - rx.rx_boundary(k) < BOUNDARY_FUZZ_NS and not frame.strict:
            # Either cycle is right this close to the boundary; the earlier one is returned
            k -= 1
            near = True
        elif rx.rx_boundary(k + 1) - frame.first_ns < BOUNDARY_FUZZ_NS and not frame.strict:
            near = True
        if near and not strict:
            near = False
        frame.near_boundary = near
        drain = rx.start + (k + 2 - rx.index) * rx.cycle
        steps = (drain - tx.start) / tx.cycle
        if steps != int(steps) or (int(steps) + tx.index) % BINS != (k + 2) % BINS:
            raise ValueError(f"frame {frame.ident}: ports {frame.ingress} and {egress} are not aligned")
        return k, drain, tx

    def held_drain(self, egress, frame, stop_ns, restart):
        # Only the frames in the draining bin at a stop go ahead at the
        # restart. A frame appended to that bin during the stop keeps it and
        # drains in its first cycle from the restart on.
        old = self.schedule_at(egress, stop_ns)
        draining = old.index + math.floor((stop_ns - old.start) / old.cycle)
        steps = (frame.drain - old.start) / old.cycle
        if frame.drain_alt or steps != int(steps) or (old.index + int(steps)) % BINS != draining % BINS:
            return frame.drain
        if not old.tx_boundary(draining) < frame.drain < restart.start:
            return frame.drain
        return restart.tx_boundary(restart.index + (draining - restart.index) % BINS)

    def in_window(self, kind, port, begin, end):
        for window in self.windows:
            if window.kind != kind or (port is not None and window.port != port):
                continue
            if begin < window.end and end > window.begin:
                return window
        return None

    # main pass
    def run(self):
        self.frames.sort(key=lambda f: (f.ingress, f.slot))
        self.budget_used = {}
        for frame in self.frames:
            self.receive(frame)
        self.transmit_all(None)
        self.admit()
        counters = {}

        def count(key, lo, hi=None, t=0.0):
            key = (self.epoch(t),) + key
            low, high = counters.get(key, (0, 0))
            counters[key] = (low + lo, high + (lo if hi is None else hi))

        for frame in self.frames:
            self.count_receive(frame, count)
        self.transmit_all(count)
        self.counters = counters
        return counters

    def counter(self, kind, port, name, epoch=None):
        if epoch is None:
            epoch = len(self.core_resets)
        return self.counters.get((epoch, kind, port, name), (0, 0))

    def receive(self, frame):
        rx_shadow = self.in_window("rx", frame.ingress, frame.first_ns - 30, frame.last_ns + 60)
        core_shadow = self.in_window("core", None, frame.first_ns - 30, frame.last_ns + 200)
        frame.append = frame.last_ns + APPEND_LATENCY_NS
        hits = [h for h in self.classify(frame) if h]

        # Around a reset: counted or not, delivered before the reset or never
        if rx_shadow or core_shadow:
            frame.fate = "may"
            frame.must = False
            for hit in hits:
                try:
                    k, drain, tx = self.drain_of(frame, hit[1].egress, strict=False)
                except ValueError:
                    continue
                frame.egress.add(hit[1].egress)
                frame.drain = drain
            frame.drain_alt = True
            frame.latest = core_shadow.begin + 60 if core_shadow else 0
            return

        matches = self.classify(frame)
        if not hits:
            frame.fate = "drop"
            frame.causes.add("drop_no_match")
            return
        if len(hits) < len(matches):
            raise ValueError(f"frame {frame.ident}: matches one table version only")
        if self.mac_error(frame):
            frame.fate = "drop"
            frame.causes.add("drop_mac_error")
            return

        egresses = {hit[1].egress for hit in hits}
        entries = {hit[0] for hit in hits}
        budgets = {hit[1].budget for hit in hits}
        drains = set()
        for egress in egresses:
            k, drain, tx = self.drain_of(frame, egress)
            drains.add(drain)
        if len(entries) > 1 or len(budgets) > 1 or len(drains) > 1:
            raise ValueError(f"frame {frame.ident}: table versions differ in entry, budget or cycle")

        # budget, per entry and receive cycle of the first word
        wire = frame.length + WIRE_OVERHEAD
        key = (frame.ingress, entries.pop(), k, self.epoch(frame.first_ns))
        used = self.budget_used.get(key, 0)
        limit = budgets.pop()
        budget_binds = limit < BUDGET_NEVER_BINDS
        if used + wire > limit:
            frame.fate = "drop"
            frame.causes.add("drop_over_budget")
            return
        self.budget_used[key] = used + wire

        frame.fate = "fwd"
        frame.must = True
        frame.egress = egresses
        frame.drain = drain
        if frame.near_boundary:
            if budget_binds:
                raise ValueError(f"frame {frame.ident}: near a receive boundary on a budget that binds")
            frame.drain_alt = True
            if frame.append > drain + tx.cycle - 2 * BOUNDARY_FUZZ_NS:
                raise ValueError(f"frame {frame.ident}: near a receive boundary and late to append")
        elif frame.strict or frame.append <= drain:
            pass
        elif frame.last_ns + APPEND_EARLIEST_NS < drain:
            frame.drain_alt = True
        else:
            frame.drain = drain + tx.cycle

    def count_receive(self, frame, count_at):
        hop = hop_of(frame.ingress)

        def count(key, lo, hi=None):
            count_at(key, lo, hi, frame.first_ns)

        if frame.fate == "may" and "cell_contested" not in frame.causes:
            count(("port", hop, "rx_frames"), 0, 1)
            for name in ("fwd_frames", "drop_truncated", "drop_mac_error", "drop_no_match"):
                count(("port", hop, name), 0, 1)
            for egress in frame.egress:
                count(("top", frame.ingress, "drop_no_cell"), 0, 1)
                count(("top", egress, "drop_over_cap"), 0, 1)
            return
        count(("port", hop, "rx_frames"), 1)
        for cause in ("drop_no_match", "drop_mac_error", "drop_over_budget"):
            if cause in frame.causes:
                count(("port", hop, cause), 1)
                return
        count(("port", hop, "fwd_frames"), 1)
        for egress in sorted(frame.egress):
            if "drop_over_cap" in frame.causes:
                count(("top", egress, "drop_over_cap"), 1)
            elif "cap_contested" in frame.causes:
                count(("top", egress, "drop_over_cap"), 0, 1)
            if "drop_no_cell" in frame.causes:
                count(("top", frame.ingress, "drop_no_cell"), 1)
            elif "cell_contested" in frame.causes:
                count(("top", frame.ingress, "drop_no_cell"), 0, 1)

    # egress cap and free cells, both checked at every cell
    def admit(self):
        events = []
        for frame in self.frames:
            if frame.fate not in ("fwd", "may") or not frame.egress:
                continue
            n = cells(frame.length)
            for c in range(n):
                t = frame.last_ns if c == n - 1 else rx_time(frame.ingress, frame.slot + 8 * c + 7)
                events.append((t, 0, frame.ident, c, n, frame))
            gone = getattr(frame, "pred_start", math.inf)
            events.append((gone, 1, frame.ident, 0, n, frame))
        events.sort(key=lambda e: (e[0], e[1], e[2]))
        held = {e: 0 for e in range(PORTS)}
        held_total = 0
        stored = {}
        dropped = set()
        self.peak_held = {e: 0 for e in range(PORTS)}
        self.peak_total = 0
        for t, kind, ident, c, n, frame in events:
            egress = min(frame.egress)
            if ident in dropped:
                continue
            if kind == 1:
                held[egress] -= stored.get(ident, 0)
                held_total -= stored.pop(ident, 0)
                continue
            schedule = self.schedule_at(egress, t)
            cap = schedule.cap if schedule else DEFAULT_CAP
            near_cap = held[egress] + CAP_MARGIN_CELLS > cap
            near_full = held_total + FULL_MARGIN_CELLS > CELLS
            if (near_cap or near_full) and frame.fate == "fwd" and egress not in self.cap_exact:
                raise ValueError(f"egress {egress} comes near its cap or the buffer fills "
                                 f"at {t:.0f} ns: list it in cap_exact")
            if near_full and frame.fate == "fwd":
                # Which frames lose a cell near a full buffer depends on the arbiter
                frame.fate = "may"
                frame.must = False
                frame.causes.add("cell_contested")
            if held[egress] + 1 > cap or held_total + 1 > CELLS:
                dropped.add(ident)
                cause = "drop_over_cap" if held[egress] + 1 > cap else "drop_no_cell"
                if frame.fate == "fwd":
                    frame.fate = "drop"
                    frame.must = False
                    frame.causes.add(cause)
                held[egress] -= stored.get(ident, 0)
                held_total -= stored.pop(ident, 0)
                continue
            held[egress] += 1
            held_total += 1
            stored[ident] = stored.get(ident, 0) + 1
            self.peak_held[egress] = max(self.peak_held[egress], held[egress])
            self.peak_total = max(self.peak_total, held_total)

    # transmit order and timing, per egress port
    def transmit_all(self, count):
        for egress in range(PORTS):
            frames = [f for f in self.frames
                      if f.fate in ("fwd", "may") and egress in f.egress]
            frames.sort(key=lambda f: (f.drain, f.append))
            self.transmit(egress, frames, count)

    def transmit(self, egress, frames, count_at):
        hop = hop_of(egress)
        t_free = -math.inf
        for frame in frames:
            schedule = self.schedule_at(egress, frame.drain)
            if schedule is None:
                frame.pred_start = math.inf
                lost = [begin for begin, end in self.core_resets if frame.first_ns < begin <= frame.drain]
                if count_at is not None and lost:
                    # Its bin was lost with a core reset before it drained
                    frame.must = False
                    frame.fate = "may"
                    frame.latest = lost[0] + 60
                    count_at(("port", hop, "tx_frames"), 0, 1, lost[0] - 1)
                continue
            t = max(frame.drain + TX_LATENCY_NS, t_free)
            if schedule.guard:
                m = math.floor((t - schedule.start) / schedule.cycle)
                close = schedule.start + (m + 1) * schedule.cycle - schedule.guard
                if t >= close:
                    t = close + schedule.guard + TX_LATENCY_NS
            if self.stalled(egress, t):
                t = self.stall_end(egress, t) + TX_LATENCY_NS
            start = t
            t_free = start + (frame.length + WIRE_OVERHEAD) / 8 * TX_PERIOD_NS
            last_word = start + words(frame.length) * TX_PERIOD_NS
            for e, b, x in self.stalls:
                if e == egress and start < b <= last_word:
                    t_free += x - b
            frame.pred_start = start
            if count_at is None:
                continue
            if start == math.inf:
                # Behind a stall that outlasts the run: never sent
                frame.fate = "held"
                frame.must = False
                continue

            def count(key, lo, hi=None):
                count_at(key, lo, hi, start)

            cycle_end = frame.drain + (2 if frame.drain_alt else 1) * schedule.cycle - schedule.guard
            tx_shadow = self.in_window("tx", egress, start - 60, t_free + TX_RESET_REACH_NS)
            if not tx_shadow:
                # A bin draining during a transmit reset is read at core speed and dropped
                drained = self.in_window("tx", egress, frame.drain, frame.drain + schedule.cycle)
                if drained and start >= drained.begin - 60:
                    tx_shadow = drained
            core_shadow = self.in_window("core", None, start - 60, t_free + 60)
            if core_shadow and frame.first_ns < core_shadow.begin:
                # Sent before the core reset, or lost with it
                frame.must = False
                frame.fate = "may"
                frame.latest = core_shadow.begin + 60
                count_at(("port", hop, "tx_frames"), 0, 1, core_shadow.begin - 1)
                continue
            if tx_shadow or frame.fate == "may":
                if frame.must:
                    frame.must = False
                    frame.fate = "may"
                count(("port", hop, "drop_tx_reset"), 0, 1 if tx_shadow else 0)
                count(("port", hop, "tx_frames"), 0, 1)
                if tx_shadow:
                    frame.latest = 0
                continue
            if frame.fate != "fwd":
                continue
            count(("port", hop, "tx_frames"), 1)
            limit = min(cycle_end, self.next_stall(egress, start))
            if start + SPILL_MARGIN_NS < limit and not frame.latest:
                frame.latest = cycle_end + GATE_FUZZ_NS

    # wire bits sent per egress port between two frame starts
    def expected_rate(self, begin, end):
        total = 0.0
        for egress in range(PORTS):
            starts = sorted((f.pred_start, f.length) for f in self.frames
                            if f.fate == "fwd" and egress in f.egress)
            inside = [s for s in starts if begin <= s[0] < end]
            after = [s for s in starts if s[0] >= end]
            if len(inside) < 2 or not after:
                continue
            bits = sum((length + WIRE_OVERHEAD) * 8 for s, length in inside)
            total += bits / (after[0][0] - inside[0][0])
        return total
