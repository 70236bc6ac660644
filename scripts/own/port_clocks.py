#!/usr/bin/env python3
# ============================================================================
# port_clocks.py : port clock trees inside the partition
# ============================================================================
"""Usage: python3 scripts/own/port_clocks.py OUT_DIR SESSION_DIR CLOCK ...

SESSION_DIR holds CLOCK_sinks.csv and CLOCK_port.csv for each clock.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arrivals  # noqa: E402
from verdict import Verdict, run  # noqa: E402

INSERTION_MAX = 350.0
SKEW_MAX = 80.0


def body(verdict):
    session = sys.argv[2]
    summary = arrivals.session_status(verdict, session, "partition clocks")
    if summary is None:
        return
    for clock in sys.argv[3:]:
        missing = summary.get(f"{clock}_sinks_without_arrival")
        if not verdict.item(missing == "0", f"every {clock} sink has an arrival ({missing or 'no count'} without)"):
            continue
        sinks = arrivals.read(verdict, os.path.join(session, f"{clock}_sinks.csv"), f"{clock} sinks")
        port = arrivals.read(verdict, os.path.join(session, f"{clock}_port.csv"), f"{clock} port")
        if sinks is None or port is None:
            continue
        if not sinks or len(port) != 1:
            verdict.item(False, f"{clock}: {len(sinks)} sinks and {len(port)} port rows")
            continue
        times = sorted(row["arrival"] - port[0]["arrival"] for row in sinks)
        verdict.item(times[-1] <= INSERTION_MAX,
                     f"{clock} insertion {times[-1]:.1f} ps, earliest {times[0]:.1f} ps, over {len(times)} sinks "
                     f"(at most 350)")
        verdict.item(times[-1] - times[0] <= SKEW_MAX, f"{clock} skew {times[-1] - times[0]:.1f} ps (at most 80)")
    verdict.detail(f"session: {session}")
    verdict.detail("Arrivals are midway between early and late at the slow corner, from the clock port.")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    run(Verdict("port_clocks", sys.argv[1]), body)
