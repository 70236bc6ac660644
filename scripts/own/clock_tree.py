#!/usr/bin/env python3
# ============================================================================
# clock_tree.py : core_clk insertion and skew over both levels
# ============================================================================
"""Usage: python3 scripts/own/clock_tree.py OUT_DIR SESSION_DIR SCHEDULE

SESSION_DIR holds the flat functional session at the slow corner
(core_clk_sinks.csv, core_clk_pins.csv, summary.txt, status).
"""

import csv
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arrivals  # noqa: E402
from verdict import Verdict, run  # noqa: E402

PIN_WINDOW = (290.0, 310.0)
INSIDE_WINDOW = (200.0, 240.0)
TOP_TO_PARTITIONS = 25.0
INSERTION_MAX = 595.0
SKEW_MAX = 100.0


def body(verdict):
    session, schedule_path = sys.argv[2:4]
    summary = arrivals.session_status(verdict, session, "flat func/slow")
    if summary is not None and not verdict.item(summary.get("propagated") == "1",
                                                "the flat session propagates clocks through a built tree"):
        return
    schedule = arrivals.read_schedule(verdict, schedule_path)
    sinks = arrivals.read(verdict, os.path.join(session, "core_clk_sinks.csv"), "core_clk sinks")
    pins = arrivals.read(verdict, os.path.join(session, "core_clk_pins.csv"), "core_clk partition pins")
    if summary is None or schedule is None or sinks is None or pins is None:
        return
    if not verdict.item(summary.get("sinks_without_arrival") == "0",
                        f"every core_clk sink has an arrival ({summary.get('sinks_without_arrival', 'no count')} without)"):
        return
    source = next((row for row in pins if row["cell"] == "port"), None)
    if source is None:
        verdict.item(False, "core_clk port arrival is missing from core_clk_pins.csv")
        return

    # Sinks by level, times from the clock port
    copies = sorted({row["cell"] for row in pins if row["cell"] != "port"})
    groups = {copy: [] for copy in copies}
    top, scheduled = [], []
    for row in sinks:
        name = arrivals.plain(row["pin"])
        time = row["arrival"] - source["arrival"]
        if arrivals.scheduled(name, schedule):
            scheduled.append((name, time))
            continue
        copy = next((copy for copy in copies if name.startswith(copy + "/")), None)
        (groups[copy] if copy else top).append((name, time))

    with open(verdict.path("sinks.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["pin", "level", "insertion_ps"])
        for copy in copies:
            writer.writerows((name, copy, f"{time:.2f}") for name, time in groups[copy])
        writer.writerows((name, "top", f"{time:.2f}") for name, time in top)
        writer.writerows((name, "scheduled", f"{time:.2f}") for name, time in scheduled)

    # Partition pins and their own trees
    for copy in copies:
        loads = [row["arrival"] - source["arrival"] for row in pins if row["cell"] == copy]
        pin = min(loads)
        verdict.item(PIN_WINDOW[0] <= pin <= PIN_WINDOW[1],
                     f"{copy}/core_clk pin at {pin:.1f} ps (290 to 310)")
        inside = [time - pin for _, time in groups[copy]]
        if not inside:
            verdict.item(False, f"{copy}: no core_clk sink found inside")
            continue
        verdict.item(INSIDE_WINDOW[0] <= min(inside) and max(inside) <= INSIDE_WINDOW[1],
                     f"{copy} pin to sinks {min(inside):.1f} to {max(inside):.1f} ps over {len(inside)} sinks (200 to 240)")
    if not copies:
        verdict.item(False, "no partition clock pin found")
        return

    # The top's own sinks against the partitions' mean
    inner = [time for copy in copies for _, time in groups[copy]]
    if not top or not inner:
        verdict.item(False, f"unscheduled sinks: {len(top)} at the top, {len(inner)} in partitions")
        return
    mean = statistics.fmean(inner)
    low = min(time for _, time in top) - mean
    high = max(time for _, time in top) - mean
    verdict.item(-TOP_TO_PARTITIONS <= low and high <= TOP_TO_PARTITIONS,
                 f"top's {len(top)} unscheduled sinks {low:+.1f} to {high:+.1f} ps from the partitions' mean "
                 f"{mean:.1f} ps (within 25)")

    everything = inner + [time for _, time in top] + [time for _, time in scheduled]
    latest = max(everything)
    verdict.item(latest <= INSERTION_MAX, f"core_clk insertion at most {latest:.1f} ps to any sink (at most 595)")

    unscheduled = inner + [time for _, time in top]
    skew = max(unscheduled) - min(unscheduled)
    verdict.item(skew <= SKEW_MAX,
                 f"core_clk unscheduled skew {skew:.1f} ps over {len(unscheduled)} sinks (at most 100), "
                 f"{len(scheduled)} scheduled sinks left out")

    verdict.detail(f"session: {session}")
    verdict.detail(f"core_clk port arrival {source['arrival']:.1f} ps, counted out of every figure")
    verdict.detail("Arrivals are midway between early and late, at the slow corner, with propagated clocks.")
    verdict.detail("A partition's pin arrival is read at the first cells on its clock port net.")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    run(Verdict("clock_tree", sys.argv[1]), body)
