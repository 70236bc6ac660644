#!/usr/bin/env python3
# ============================================================================
# top_clocks.py : top clock slews, port registers and tap groups
# ============================================================================
"""Usage: python3 scripts/own/top_clocks.py OUT_DIR SLOW TYPICAL FAST SCHEDULE

Each folder holds one corner's session of top_clocks.tcl (core_clk_sinks.csv,
core_clk_pins.csv, groups.csv, slews.csv, port_registers.csv, summary.txt,
status).
"""

import csv
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arrivals  # noqa: E402
from verdict import Verdict, run  # noqa: E402

PERIOD = 1111.0
SLEW_MAX_TT = 60.0
PORT_SKEW_MAX = 0.05 * PERIOD
CORNERS = ("slow", "typical", "fast")
NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def table(verdict, path, what, columns):
    if not verdict.need(path, what):
        return None
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != columns:
            verdict.item(False, f"{what}: {path} has columns {reader.fieldnames}, expected {columns}")
            return None
        return list(reader)


def session(verdict, folder, corner):
    """One corner's tables, or None when the session did not finish."""
    name = NAMES[corner]
    summary = arrivals.session_status(verdict, folder, f"top clocks at {name}")
    if summary is None:
        return None
    if not verdict.item(summary.get("core_clk_sinks_without_arrival") == "0",
                        f"every core_clk sink has an arrival at {name} "
                        f"({summary.get('core_clk_sinks_without_arrival', 'no count')} without)"):
        return None
    found = {
        "sinks": arrivals.read(verdict, os.path.join(folder, "core_clk_sinks.csv"), f"core_clk sinks at {name}"),
        "pins": arrivals.read(verdict, os.path.join(folder, "core_clk_pins.csv"), f"core_clk pins at {name}"),
        "groups": table(verdict, os.path.join(folder, "groups.csv"), f"tap groups at {name}", ["pin", "group"]),
        "slews": table(verdict, os.path.join(folder, "slews.csv"), f"clock pin slews at {name}",
                       ["pin", "clock", "slew_ps"]),
        "ports": table(verdict, os.path.join(folder, "port_registers.csv"), f"port registers at {name}",
                       ["pin", "kind"]),
    }
    if any(value is None for value in found.values()):
        return None
    source = next((row for row in found["pins"] if row["cell"] == "port"), None)
    if not verdict.item(source is not None, f"core_clk port arrival at {name}"):
        return None
    found["source"] = source["arrival"]
    return found


def body(verdict):
    folders = dict(zip(CORNERS, sys.argv[2:5]))
    schedule = arrivals.read_schedule(verdict, sys.argv[5])
    sessions = {corner: session(verdict, folders[corner], corner) for corner in CORNERS}
    if schedule is None:
        return

    # Clock pin slew at TT, on the registers. The macros' pins, behind the
    # gates of their wrappers, are reported apart.
    typical = sessions["typical"]
    if typical is not None:
        slews = [(float(row["slew_ps"]), arrivals.plain(row["pin"])) for row in typical["slews"]]
        registers = [(slew, pin) for slew, pin in slews if not arrivals.scheduled(pin, schedule)]
        macros = [(slew, pin) for slew, pin in slews if arrivals.scheduled(pin, schedule)]
        if verdict.item(bool(registers), f"{len(registers)} register clock pins with a slew at TT"):
            worst, pin = max(registers)
            over = sum(1 for slew, _ in registers if slew > SLEW_MAX_TT)
            verdict.item(worst <= SLEW_MAX_TT, f"clock slew at TT {worst:.1f} ps at {pin} (at most 60), "
                                               f"{over} of {len(registers)} pins over")
        if macros:
            worst, pin = max(macros)
            verdict.detail(f"macro clock pins at TT: worst slew {worst:.1f} ps at {pin}, "
                           f"{sum(1 for slew, _ in macros if slew > SLEW_MAX_TT)} of {len(macros)} over 60 ps")

    # Port registers against the mean of the unscheduled core_clk sinks
    for corner in CORNERS:
        found = sessions[corner]
        if found is None:
            continue
        name = NAMES[corner]
        times = {arrivals.plain(row["pin"]): row["arrival"] - found["source"] for row in found["sinks"]}
        free = [time for pin, time in times.items() if not arrivals.scheduled(pin, schedule)]
        if not verdict.item(bool(free), f"unscheduled core_clk sinks at {name}"):
            continue
        mean = statistics.fmean(free)
        for kind, label in (("port", "the top's ports"), ("partition", "the partitions' pins")):
            pins = [arrivals.plain(row["pin"]) for row in found["ports"] if row["kind"] == kind]
            measured = [(abs(times[pin] - mean), times[pin], pin) for pin in pins if pin in times]
            if not verdict.item(bool(measured), f"core_clk registers at {label} at {name}: {len(measured)}"):
                continue
            spread, time, pin = max(measured)
            verdict.item(spread <= PORT_SKEW_MAX,
                         f"registers at {label} at {name} within {spread:.1f} ps of the mean {mean:.1f} ps "
                         f"(at most {PORT_SKEW_MAX:.1f}), worst {pin} at {time:.1f} ps")

    # Tap groups and partition pins, for the report
    rows = []
    for corner in ("slow", "fast"):
        found = sessions[corner]
        if found is None:
            continue
        times = {arrivals.plain(row["pin"]): row["arrival"] - found["source"] for row in found["sinks"]}
        groups = {}
        for row in found["groups"]:
            pin = arrivals.plain(row["pin"])
            if pin in times:
                groups.setdefault(row["group"], []).append(times[pin])
        for group, values in sorted(groups.items()):
            rows.append((NAMES[corner], group, len(values), min(values), statistics.fmean(values), max(values)))
        pins = [row["arrival"] - found["source"] for row in found["pins"] if row["cell"] != "port"]
        if pins:
            rows.append((NAMES[corner], "partition pins", len(pins), min(pins), statistics.fmean(pins), max(pins)))
    with open(verdict.path("groups.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["corner", "group", "sinks", "min_ps", "mean_ps", "max_ps"])
        writer.writerows((corner, group, count, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}")
                         for corner, group, count, low, mean, high in rows)
    for corner, group, count, low, mean, high in rows:
        verdict.detail(f"{corner} {group:<32} {count:6d} sinks {low:7.1f} {mean:7.1f} {high:7.1f} ps")
    verdict.detail("Arrivals are midway between early and late, from the core_clk port.")
    verdict.detail("Port registers are one stage from a top-level port or a partition pin, clocks aside.")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    run(Verdict("top_clocks", sys.argv[1]), body)
