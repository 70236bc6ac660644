#!/usr/bin/env python3
# ============================================================================
# skew_table.py : achieved arrivals of the skew schedule
# ============================================================================

import argparse
import csv
import fnmatch
import math
import sys
import textwrap
from pathlib import Path

COLUMNS = ("pin", "schedule_row", "planned_ss_ps", "achieved_ss_ps", "achieved_ff_ps")
TOLERANCE = 20.0
MEMORIES = ("Shared buffer", "Link RAM", "Free list")


class TableError(Exception):
    pass


def scheduled_pins():
    """Memory, bank and short name of each macro clock pin the schedule covers."""
    pins = {}
    for bank in range(8):
        for half in (0, 1):
            pins[f"u_buffer/g_bank[{bank}].g_half[{half}].u_sram/u_macro/clk"] = \
                ("Shared buffer", bank, f"bank {bank} half {half}")
        for unit, memory in (("u_linkram", "Link RAM"), ("u_bufmgr", "Free list")):
            for clock in ("wclk", "rclk"):
                pins[f"{unit}/g_bank[{bank}].u_rf/u_macro/{clock}"] = (memory, bank, f"bank {bank} {clock}")
    return pins


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def number(path, line, row, column):
    text = row[column].strip()
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise TableError(f"{path}:{line}: {column} {text!r} is not a number")
    return value


def read_schedule(path):
    offsets = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["pins", "offset_ss_ps", "reason"]:
            raise TableError(f"{path}: header is {reader.fieldnames}, expected pins, offset_ss_ps, reason")
        for row in reader:
            if None in row or None in row.values():
                raise TableError(f"{path}:{reader.line_num}: expected 3 fields")
            offsets[row["pins"]] = number(path, reader.line_num, row, "offset_ss_ps")
    if not offsets:
        raise TableError(f"{path}: no schedule row")
    return offsets


def read_achieved(path, schedule):
    pins = scheduled_pins()
    rows = []
    seen = set()
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise TableError(f"{path}: no column {', '.join(missing)}")
        for row in reader:
            line = reader.line_num
            if None in row or None in row.values():
                raise TableError(f"{path}:{line}: expected {len(reader.fieldnames)} fields")
            pin = row["pin"].strip()
            if pin not in pins:
                raise TableError(f"{path}:{line}: {pin} is no macro clock pin of the schedule")
            if pin in seen:
                raise TableError(f"{path}:{line}: {pin} listed twice")
            seen.add(pin)

            group = row["schedule_row"].strip()
            planned = number(path, line, row, "planned_ss_ps")
            if group not in schedule:
                raise TableError(f"{path}:{line}: schedule row {group} is not in the schedule")
            if not fnmatch.fnmatchcase(pin, group):
                raise TableError(f"{path}:{line}: schedule row {group} does not name {pin}")
            if planned != schedule[group]:
                raise TableError(f"{path}:{line}: {pin} planned at {planned:g} ps, "
                                 f"the schedule gives {schedule[group]:g} ps")

            memory, bank, name = pins[pin]
            rows.append({"memory": memory, "bank": bank, "name": name, "clock": pin.rsplit("/", 1)[1],
                         "planned": planned,
                         "ss": number(path, line, row, "achieved_ss_ps"),
                         "ff": number(path, line, row, "achieved_ff_ps")})
    if not rows:
        raise TableError(f"{path}: no pin")
    if len(rows) != len(pins):
        raise TableError(f"{path}: {len(rows)} pins, the schedule names {len(pins)}")
    return rows


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def span(values):
    low, high = min(values), max(values)
    return f"{low:.1f}" if low == high else f"{low:.1f} to {high:.1f}"


def table(rows):
    groups = {}
    for row in rows:
        key = (MEMORIES.index(row["memory"]), row["bank"] // 4, row["planned"])
        groups.setdefault(key, []).append(row)

    header = ["Memory", "Banks", "Clock pins", "Planned SS (ps)", "Achieved SS (ps)", "Achieved FF (ps)",
              "Farthest from plan (ps)", f"Within {TOLERANCE:g} ps"]
    lines = []
    for (memory, half, planned), members in sorted(groups.items()):
        clocks = sorted({row["clock"] for row in members}, key=lambda clock: ("clk", "wclk", "rclk").index(clock))
        farthest = max(members, key=lambda row: abs(row["ss"] - row["planned"]))
        within = sum(1 for row in members if abs(row["ss"] - row["planned"]) <= TOLERANCE)
        lines.append([MEMORIES[memory], f"{4 * half} to {4 * half + 3}",
                      f"{len(members)} {', '.join(clocks)}",
                      f"{planned:g}",
                      span([row["ss"] for row in members]),
                      span([row["ff"] for row in members]),
                      f"{farthest['ss'] - farthest['planned']:+.1f} ({farthest['name']})",
                      f"{within} of {len(members)}"])

    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(len(header))]

    def render(line):
        return "  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    text = [rule, render(header), rule, *(render(line) for line in lines), rule]
    return "\n".join(text) + "\n"


def replace_block(path, block):
    begin = ".. BEGIN skew_achieved"
    end = ".. END skew_achieved"
    lines = Path(path).read_text().split("\n")
    if lines.count(begin) != 1 or lines.count(end) != 1:
        raise TableError(f"{path}: needs exactly one '{begin}' and one '{end}' line")
    first = lines.index(begin)
    last = lines.index(end)
    if last < first:
        raise TableError(f"{path}: '{end}' comes before '{begin}'")
    lines[first + 1:last] = ["", *block.rstrip("\n").split("\n"), ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Achieved arrivals of the skew schedule, as an RST table.")
    parser.add_argument("achieved", help="achieved.csv of the skew-schedule check")
    parser.add_argument("--schedule", required=True, help="skew schedule CSV that the check read")
    parser.add_argument("--run", required=True, help="run whose database the check read")
    parser.add_argument("--stage", required=True, help="stage of that database, as a phrase")
    target = parser.add_mutually_exclusive_group()
    target.add_argument("--output", "-o", help="RST file to write, instead of standard output")
    target.add_argument("--into", help="RST file whose block between '.. BEGIN skew_achieved' and "
                                       "'.. END skew_achieved' is replaced")
    arguments = parser.parse_args()

    try:
        if not arguments.run.strip() or not arguments.stage.strip():
            raise TableError("--run and --stage must name the run and the stage of its database")
        schedule = read_schedule(arguments.schedule)
        rows = read_achieved(arguments.achieved, schedule)
        within = sum(1 for row in rows if abs(row["ss"] - row["planned"]) <= TOLERANCE)
        stage = arguments.stage.strip().rstrip(".")
        source = (f"Figures of run {arguments.run}, {stage}. "
                  f"{within} of {len(rows)} pins are within {TOLERANCE:g} ps of plan at SS.")
        block = (f".. Written by scripts/skew_table.py from {Path(arguments.achieved).name} "
                 f"(run {arguments.run}), to be\n"
                 f"   regenerated rather than edited.\n\n"
                 + table(rows) + "\n" + textwrap.fill(source, 75) + "\n")
        if arguments.into:
            replace_block(arguments.into, block)
        elif arguments.output:
            Path(arguments.output).write_text(block)
        else:
            sys.stdout.write(block)
    except (TableError, OSError, csv.Error, UnicodeDecodeError) as error:
        print(f"skew_table: FAIL {error}", file=sys.stderr)
        return 1

    print(f"skew_table: {len(rows)} pins, {within} within {TOLERANCE:g} ps of plan at SS, "
          f"SS {span([row['ss'] for row in rows])} ps, FF {span([row['ff'] for row in rows])} ps", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
