# ============================================================================
# arrivals.py : clock arrival tables written by the timing sessions
# ============================================================================

import csv
import fnmatch
import os

COLUMNS = ["pin", "cell", "transition", "early_ps", "late_ps"]


def plain(name):
    """A pin name without the escapes of its netlist."""
    return name.replace("\\", "")


def read(verdict, path, what):
    """Rows with 'arrival', midway between early and late; None if unreadable."""
    if not verdict.need(path, what):
        return None
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        if reader.fieldnames != COLUMNS:
            verdict.item(False, f"{what}: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
            return None
        for number, row in enumerate(reader, start=2):
            try:
                row["arrival"] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            except (TypeError, ValueError):
                verdict.item(False, f"{what}: {path} line {number} cannot be read")
                return None
            rows.append(row)
    return rows


def session_status(verdict, session, what):
    """The session's exit status and summary; False when it did not finish."""
    status_path = os.path.join(session, "status")
    summary_path = os.path.join(session, "summary.txt")
    if not verdict.need(status_path, f"{what} session status"):
        return None
    status = open(status_path).read().strip()
    if status != "0":
        log = os.path.join(session, "log.txt")
        lines = open(log, errors="replace").read().splitlines() if os.path.isfile(log) else []
        errors = [line.strip() for line in lines if line.startswith("[ERROR")] or \
            [line.strip() for line in lines if line.startswith("Error")]
        verdict.item(False, f"{what} session exited with {status or 'nothing'}"
                     + (f": {errors[0]}" if errors else f", see {log}"))
        return None
    if not verdict.need(summary_path, f"{what} session summary"):
        return None
    summary = {}
    for number, line in enumerate(open(summary_path), start=1):
        fields = line.split()
        if len(fields) != 2:
            verdict.item(False, f"{what}: {summary_path} line {number} cannot be read: {line.strip()}")
            return None
        summary[fields[0]] = fields[1]
    return summary


def read_schedule(verdict, path):
    """Rows of pins (a glob), offset_ss_ps and reason."""
    if not verdict.need(path, "skew schedule"):
        return None
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        if reader.fieldnames != ["pins", "offset_ss_ps", "reason"]:
            verdict.item(False, f"skew schedule: {path} header is {reader.fieldnames}")
            return None
        for number, row in enumerate(reader, start=2):
            try:
                row["offset"] = float(row["offset_ss_ps"])
            except (TypeError, ValueError):
                verdict.item(False, f"skew schedule: {path} line {number} has no offset")
                return None
            if not row["pins"] or not (row["reason"] or "").strip():
                verdict.item(False, f"skew schedule: {path} line {number} needs pins and a reason")
                return None
            rows.append(row)
    return rows


def scheduled(pin, schedule):
    """The schedule row whose glob names the pin, or None."""
    return next((row for row in schedule if fnmatch.fnmatchcase(pin, row["pins"])), None)
