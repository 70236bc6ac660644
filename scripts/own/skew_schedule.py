#!/usr/bin/env python3
# ============================================================================
# skew_schedule.py : achieved arrivals of the scheduled clock pins
# ============================================================================
"""Usage: python3 scripts/own/skew_schedule.py OUT_DIR SLOW_SESSION FAST_SESSION SCHEDULE

Each session folder holds a flat functional session's core_clk_sinks.csv.
"""

import csv
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arrivals  # noqa: E402
from verdict import Verdict, run  # noqa: E402

TOLERANCE = 20.0


def offsets(verdict, session, schedule, corner):
    """Each scheduled pin's arrival against the mean of the unscheduled sinks."""
    summary = arrivals.session_status(verdict, session, f"flat func/{corner}")
    if summary is not None and not verdict.item(summary.get("propagated") == "1",
                                                f"the flat session at {corner} propagates clocks through a built tree"):
        return None
    sinks = arrivals.read(verdict, os.path.join(session, "core_clk_sinks.csv"), f"core_clk sinks at {corner}")
    if summary is None or sinks is None:
        return None
    if not verdict.item(summary.get("sinks_without_arrival") == "0",
                        f"every core_clk sink has an arrival at {corner} "
                        f"({summary.get('sinks_without_arrival', 'no count')} without)"):
        return None
    free, chosen = [], {}
    for row in sinks:
        name = arrivals.plain(row["pin"])
        entry = arrivals.scheduled(name, schedule)
        if entry:
            chosen[name] = (entry, row["arrival"])
        else:
            free.append(row["arrival"])
    if not free:
        verdict.item(False, f"no unscheduled core_clk sink at {corner}")
        return None
    mean = statistics.fmean(free)
    verdict.detail(f"{corner}: mean of {len(free)} unscheduled sinks {mean:.1f} ps ({session})")
    return {name: (entry, arrival - mean) for name, (entry, arrival) in chosen.items()}


def body(verdict):
    slow_session, fast_session, schedule_path = sys.argv[2:5]
    schedule = arrivals.read_schedule(verdict, schedule_path)
    if schedule is None:
        return
    slow = offsets(verdict, slow_session, schedule, "slow")
    fast = offsets(verdict, fast_session, schedule, "fast")
    if slow is None:
        return

    for entry in schedule:
        count = sum(1 for chosen, _ in slow.values() if chosen is entry)
        verdict.item(count > 0, f"schedule row {entry['pins']} names {count} core_clk sinks")

    rows = []
    for name in sorted(slow):
        entry, achieved = slow[name]
        at_fast = fast.get(name, (None, None))[1] if fast else None
        fast_text = f"{at_fast:+.1f} ps" if at_fast is not None else "not measured"
        verdict.item(abs(achieved - entry["offset"]) <= TOLERANCE,
                     f"{name}: {achieved:+.1f} ps at SS against {entry['offset']:+.0f} planned (within 20), "
                     f"{fast_text} at FF")
        rows.append((name, entry["pins"], f"{entry['offset']:.1f}", f"{achieved:.2f}",
                     "" if at_fast is None else f"{at_fast:.2f}"))

    with open(verdict.path("achieved.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["pin", "schedule_row", "planned_ss_ps", "achieved_ss_ps", "achieved_ff_ps"])
        writer.writerows(rows)
    verdict.detail("Offsets are arrivals midway between early and late, less the mean of the unscheduled sinks "
                   "at the same corner.")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    run(Verdict("skew_schedule", sys.argv[1]), body)
