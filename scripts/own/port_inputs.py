#!/usr/bin/env python3
# ============================================================================
# port_inputs.py : cell-bus inputs against the partition side's budget
# ============================================================================
"""Usage: python3 scripts/own/port_inputs.py OUT_DIR SESSION_DIR

SESSION_DIR holds inputs.csv and summary.txt of port_inputs.tcl. The
partition side of an input runs from its pin to the capturing register's
D pin, plus that register's setup time, at SS.
"""

import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arrivals  # noqa: E402
from verdict import Verdict, run  # noqa: E402

PERIOD_PS = 1111.0
PARTITION_SHARE = 0.25
COLUMNS = ["port", "pin_ps", "end_ps", "setup_ps", "slack_ps", "hold_cells", "hold_ps", "pin_hold_ps", "endpoint"]


def read_rows(verdict, path):
    if not verdict.need(path, "input paths"):
        return None
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        if reader.fieldnames != COLUMNS:
            verdict.item(False, f"input paths: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
            return None
        for number, row in enumerate(reader, start=2):
            try:
                row["partition"] = float(row["end_ps"]) - float(row["pin_ps"]) + float(row["setup_ps"])
                row["hold"] = float(row["hold_ps"])
                row["pin_hold"] = float(row["pin_hold_ps"])
                row["cells"] = int(row["hold_cells"])
                row["slack"] = float(row["slack_ps"])
            except (TypeError, ValueError):
                verdict.item(False, f"input paths: {path} line {number} cannot be read")
                return None
            rows.append(row)
    return rows


def body(verdict):
    session = sys.argv[2]
    summary = arrivals.session_status(verdict, session, "cell-bus inputs")
    if summary is None:
        return
    rows = read_rows(verdict, os.path.join(session, "inputs.csv"))
    if rows is None:
        return
    expected = summary.get("inputs", "")
    unconstrained = summary.get("unconstrained", "")
    if not verdict.item(expected.isdigit() and int(expected) > 0 and len(rows) == int(expected)
                        and unconstrained == "0",
                        f"{len(rows)} of {expected or 'no count of'} cell-bus inputs have a setup path "
                        f"({unconstrained or 'no count'} without)"):
        return

    budget = PARTITION_SHARE * PERIOD_PS
    over = [row for row in rows if row["partition"] > budget]
    worst = max(rows, key=lambda row: row["partition"])
    verdict.item(not over,
                 f"partition side at SS {min(row['partition'] for row in rows):.1f} to {worst['partition']:.1f} ps "
                 f"({worst['port']}), {len(over)} of {len(rows)} inputs over {budget:.1f} ps")
    for row in over:
        verdict.detail(f"over: {row['port']} {row['partition']:.1f} ps to {row['endpoint']}")

    padded = [row for row in rows if row["cells"]]
    heaviest = max(rows, key=lambda row: row["hold"])
    at_pin = [row for row in rows if row["pin_hold"] > 0]
    verdict.detail(f"hold cells on {len(padded)} of {len(rows)} input paths, {sum(row['cells'] for row in rows)} "
                   f"in all, up to {heaviest['hold']:.1f} ps at SS ({heaviest['port']})")
    verdict.detail(f"hold cells right at the pin on {len(at_pin)} inputs, up to "
                   f"{max((row['pin_hold'] for row in rows), default=0.0):.1f} ps at SS")
    verdict.detail(f"session: {session}")

    with open(verdict.path("inputs.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["port", "partition_ps", "hold_cells", "hold_ps", "pin_hold_ps", "slack_ps", "endpoint"])
        for row in rows:
            writer.writerow([row["port"], f"{row['partition']:.1f}", row["cells"], f"{row['hold']:.1f}",
                             f"{row['pin_hold']:.1f}", f"{row['slack']:.1f}", row["endpoint"]])


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    run(Verdict("port_inputs", sys.argv[1]), body)
