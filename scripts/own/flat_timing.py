#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : slack of both levels timed flat
# ============================================================================
"""Usage: python3 scripts/own/flat_timing.py OUT_DIR SESSIONS_DIR MODE_CORNER ...

Each SESSIONS_DIR/MODE_CORNER holds a flat.tcl session (status,
summary.txt, translation.csv and removed.csv).
"""

import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arrivals  # noqa: E402
from verdict import Verdict, run  # noqa: E402

TRANSLATION = ["index", "file", "line", "disposition", "flat_commands", "command"]
REMOVED = ["check", "endpoint", "before_ps", "start_clock", "end_clock", "startpoint", "source"]


def table(verdict, path, columns, what):
    if not verdict.need(path, what):
        return None
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != columns:
            verdict.item(False, f"{what}: {path} has columns {reader.fieldnames}")
            return None
        return list(reader)


def note(verdict, text):
    print(f"      {text}")
    verdict.detail(text)


def translation(verdict, what, session):
    rows = table(verdict, os.path.join(session, "translation.csv"), TRANSLATION, f"{what} translation")
    if rows is None:
        return None
    kinds = collections.Counter(row["disposition"] for row in rows)
    flat = sum(int(row["flat_commands"]) for row in rows)
    files = sorted({row["file"] for row in rows})
    verdict.item(bool(rows) and kinds["exception"] > 0,
                 f"{what} partition constraints: {len(rows)} commands of {', '.join(files)}, "
                 f"{kinds['exception']} exceptions and {kinds['pins']} pin settings in {flat} flat commands, "
                 f"{kinds['clock']} clocks mapped, {kinds['design-wide']} design-wide settings equal to the top's, "
                 f"{kinds['boundary']} pin budgets replaced by the top")
    return {row["index"]: row for row in rows}


def removals(verdict, what, check, summary, sources, rows):
    try:
        before = int(summary[f"{check}_failing_before"])
        after = int(summary[f"{check}_failing"])
        removed = int(summary[f"{check}_removed"])
        added = int(summary[f"{check}_added"])
    except (KeyError, ValueError):
        verdict.item(False, f"{check} {what}: the summary has no failing endpoint counts")
        return
    listed = [row for row in rows if row["check"] == check]
    verdict.item(before - removed + added == after and len(listed) == removed,
                 f"{check} {what} endpoints: {before} failing on the top's constraints, {removed} removed "
                 f"by the partition's, {added} added, {after} failing")
    by_source = collections.defaultdict(list)
    for row in listed:
        by_source[row["source"]].append(row)
    for source, group in sorted(by_source.items(), key=lambda item: -len(item[1])):
        worst = min(group, key=lambda row: float(row["before_ps"]))
        example = (f"worst before {worst['endpoint']} {float(worst['before_ps']):+.1f} ps, "
                   f"{worst['start_clock'] or 'unclocked'} to {worst['end_clock']}")
        if source == "none":
            note(verdict, f"{check} {what}: {len(group)} removed with no translated command on their worst "
                          f"path before ({example})")
        elif source in sources:
            row = sources[source]
            note(verdict, f"{check} {what}: {len(group)} removed by {row['file']} line {row['line']}, "
                          f"{row['command']} ({example})")
        else:
            verdict.item(False, f"{check} {what}: removed endpoints name source {source}, not in the translation")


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
        sources = translation(verdict, what, session)
        rows = table(verdict, os.path.join(session, "removed.csv"), REMOVED, f"{what} removed endpoints")

        for check in ("setup", "hold"):
            try:
                worst = float(summary[f"{check}_wns_ps"])
                total = float(summary[f"{check}_tns_ps"])
                count = int(summary[f"{check}_violations"])
                earlier = [float(summary[f"before_{check}_wns_ps"]), float(summary[f"before_{check}_tns_ps"]),
                           int(summary[f"before_{check}_violations"])]
            except (KeyError, ValueError):
                verdict.item(False, f"{check} {what}: the summary has no slack")
                continue
            if worst > 1e20:
                verdict.item(False, f"{check} {what}: no constrained path")
                continue
            verdict.item(worst >= 0 and total >= 0,
                         f"{check} {what}: WNS {worst:+.1f} ps, TNS {total:.1f} ps, {count} endpoints failing "
                         f"(worst {summary.get(f'{check}_worst_endpoint', '?')})")
            note(verdict, f"{check} {what} on the top's constraints alone: WNS {earlier[0]:+.1f} ps, "
                          f"TNS {earlier[1]:.1f} ps, {earlier[2]} endpoints failing "
                          f"(worst {summary.get(f'before_{check}_worst_endpoint', '?')})")
            if sources is not None and rows is not None:
                removals(verdict, what, check, summary, sources, rows)
            prefix = f"{check}_group_"
            groups = [(key, float(value)) for key, value in summary.items() if key.startswith(prefix)]
            for key, value in sorted(groups, key=lambda item: item[1]):
                if value < 0:
                    verdict.detail(f"{what} {check} {key[len(prefix):-3]}: {value:+.1f} ps")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    run(Verdict("flat_timing", sys.argv[1]), body)
