#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : slack of both levels timed flat
# ============================================================================
"""Usage: python3 scripts/own/flat_timing.py OUT_DIR SESSIONS_DIR MODE_CORNER ...

Each SESSIONS_DIR/MODE_CORNER holds a flat.tcl session (status and
summary.txt).
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arrivals  # noqa: E402
from verdict import Verdict, run  # noqa: E402


def body(verdict):
    sessions = sys.argv[2]
    for name in sys.argv[3:]:
        mode, corner = name.split("_")
        what = f"{mode}/{corner}"
        session = os.path.join(sessions, name)
        summary = arrivals.session_status(verdict, session, f"flat {what}")
        if summary is None:
            continue
        verdict.detail(f"{what}: {summary.get('copies', '?')} partition copies, reports in {session}")
        none = summary.get("unannotated_drivers")
        partial = summary.get("partially_annotated_drivers")
        verdict.item(none == "0" and partial == "0",
                     f"{what} parasitics: {none} unannotated and {partial} partially annotated drivers")
        for check in ("setup", "hold"):
            try:
                worst = float(summary[f"{check}_wns_ps"])
                total = float(summary[f"{check}_tns_ps"])
                count = int(summary[f"{check}_violations"])
            except (KeyError, ValueError):
                verdict.item(False, f"{check} {what}: the summary has no slack")
                continue
            if worst > 1e20:
                verdict.item(False, f"{check} {what}: no constrained path")
                continue
            verdict.item(worst >= 0 and total >= 0,
                         f"{check} {what}: WNS {worst:+.1f} ps, TNS {total:.1f} ps, {count} endpoints failing")
            prefix = f"{check}_group_"
            for key, value in sorted(summary.items(), key=lambda item: float(item[1])):
                if key.startswith(prefix) and float(value) < 0:
                    verdict.detail(f"{what} {check} {key[len(prefix):-3]}: {float(value):+.1f} ps")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    run(Verdict("flat_timing", sys.argv[1]), body)
