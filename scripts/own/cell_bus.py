#!/usr/bin/env python3
# ============================================================================
# cell_bus.py : partition and top shares of the cell-bus paths
# ============================================================================
"""Reads cell_bus.rpt of a flat session and writes the split of each worst
cell-bus path between the partition side and the top side, against the
budgets of the specification (DR-14): the partition side at most 25% of
the period, the top side at most 65%. The report lists input pins, so a
wire across the top counts on the top side. A path that cannot be parsed,
or one over a budget, fails.

usage: cell_bus.py SESSION_DIR OUT_FILE
"""

import re
import sys

PERIOD_PS = 1111.0
PARTITION_SHARE = 0.25
TOP_SHARE = 0.65
OUTPUTS = {"enqueue", "credit"}
POINT = re.compile(r"^\s+(?:[-\d.]+\s+){1,3}([-\d.]+)\s+[\^v]\s+(\S+)\s+\(")
LATENCY = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+clock network delay")
SETUP = re.compile(r"^\s+(-?[\d.]+)\s+[-\d.]+\s+library setup time")
SLACK = re.compile(r"^\s+([-\d.]+)\s+slack")


def split(copy, group, lines):
    latencies = []
    points = []
    setup = slack = None
    for line in lines:
        if match := LATENCY.match(line):
            latencies.append(float(match.group(1)))
        elif match := SETUP.match(line):
            setup = -float(match.group(1))
        elif match := SLACK.match(line):
            slack = float(match.group(1))
        elif (match := POINT.match(line)) and slack is None and len(latencies) < 2:
            points.append((match.group(2), float(match.group(1))))
    if len(latencies) != 2 or setup is None or slack is None or len(points) < 2:
        sys.exit(f"cell_bus: FAIL  {copy} {group}: path not parsed")

    inside = [copy + "/" in pin for pin, _ in points]
    if group in OUTPUTS:
        if not inside[0] or all(inside):
            sys.exit(f"cell_bus: FAIL  {copy} {group}: path does not leave the partition")
        last = max(index for index, flag in enumerate(inside) if flag)
        partition = points[last][1] - latencies[0]
        top = points[-1][1] - points[last][1] + setup
    else:
        if inside[0] or not any(inside):
            sys.exit(f"cell_bus: FAIL  {copy} {group}: path does not enter the partition")
        first = inside.index(True)
        top = points[first][1] - latencies[0]
        partition = points[-1][1] - points[first][1] + setup
    return latencies[0], partition, top, latencies[1], slack, points[0][0], points[-1][0]


def main():
    session, out_file = sys.argv[1:3]
    blocks = {}
    current = None
    try:
        stream = open(f"{session}/cell_bus.rpt")
    except OSError as error:
        sys.exit(f"cell_bus: FAIL  {error}")
    for line in stream:
        if line.startswith("cell_bus "):
            _, copy, group = line.split()
            current = (copy, group)
            blocks[current] = []
        elif current:
            blocks[current].append(line)
    if not blocks:
        sys.exit("cell_bus: FAIL  no cell-bus paths in the report")

    rows = ["copy,group,launch_ps,partition_ps,top_ps,capture_ps,slack_ps,partition_share,top_share,start,end"]
    for (copy, group), lines in blocks.items():
        launch, partition, top, capture, slack, start, end = split(copy, group, lines)
        rows.append(f"{copy},{group},{launch:.1f},{partition:.1f},{top:.1f},{capture:.1f},{slack:.1f},"
                    f"{partition / PERIOD_PS:.3f},{top / PERIOD_PS:.3f},{start},{end}")
    failures = []
    for row in rows[1:]:
        copy, group, _, partition, top = row.split(",")[:5]
        for side, delay, share in (("partition", float(partition), PARTITION_SHARE),
                                   ("top", float(top), TOP_SHARE)):
            if delay > share * PERIOD_PS:
                failures.append(f"cell_bus: FAIL  {copy} {group}: {side} side {delay:.1f} ps "
                                f"against {share * PERIOD_PS:.1f} ps")
    with open(out_file, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    print("\n".join(failures))
    if failures:
        sys.exit(f"cell_bus: FAIL  {len(failures)} of {2 * (len(rows) - 1)} sides over their budget")
    print(f"cell_bus: PASS  {len(rows) - 1} paths within both budgets")


if __name__ == "__main__":
    main()
