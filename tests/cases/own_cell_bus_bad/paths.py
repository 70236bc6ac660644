#!/usr/bin/env python3
# ============================================================================
# paths.py : a cell_bus.rpt for the cell-bus budget check, clean or late
# ============================================================================
"""Writes DIR/cell_bus.rpt in the form of a flat session's report (full
paths with input pins, propagated clocks), one path for each group of two
partition copies. Each path's partition side is 150 ps and its top side
500 ps. With --late, the wire from u_port1's enqueue pins into the top
takes 400 ps more, so its top side is 900 ps against the 722.1 ps of the
budget and the check must fail on it.

usage: paths.py DIR [--late]
"""

import os
import sys

LATENCY = 640.0
CELL = "(BUFx2_ASAP7_75t_L)"
FLOP = "(DFFHQNx1_ASAP7_75t_L)"
OUTPUTS = ("enqueue", "credit")
GROUPS = ("enqueue", "ready", "dequeue", "credit", "schedule")


def path(copy, group, late):
    """One path: (pin, increment) points, partition side then top side or
    the other way round, each side's increments adding to its total."""
    inside = [(f"{copy}/u_unit/{group}_q/CLK", 0.0), (f"{copy}/u_unit/{group}_q/QN", 60.0),
              (f"{copy}/u_unit/_{group}_1_/A", 10.0), (f"{copy}/u_unit/_{group}_1_/Y", 80.0)]
    wire = 400.0 + (400.0 if late else 0.0)
    top = [(f"u_spine/_{group}_2_/A", wire), (f"u_spine/_{group}_2_/Y", 70.0),
           (f"u_spine/{group}_d/D", 0.0)]
    if group in OUTPUTS:
        return inside + top, 30.0
    # An input path: launched at the top, captured inside the copy
    top = [(f"u_spine/{group}_q/CLK", 0.0), (f"u_spine/{group}_q/QN", 60.0),
           (f"u_spine/_{group}_2_/A", 10.0), (f"u_spine/_{group}_2_/Y", 430.0)]
    inside = [(f"{copy}/u_unit/_{group}_1_/A", 40.0), (f"{copy}/u_unit/_{group}_1_/Y", 80.0),
              (f"{copy}/u_unit/{group}_d/D", 0.0)]
    return top + inside, 30.0


def report(copy, group, late):
    points, setup = path(copy, group, late)
    lines = [f"Startpoint: {points[0][0].rsplit('/', 1)[0]}",
             "            (rising edge-triggered flip-flop clocked by core_clk)",
             f"Endpoint: {points[-1][0].rsplit('/', 1)[0]}",
             "          (rising edge-triggered flip-flop clocked by core_clk)",
             "Path Group: core_clk", "Path Type: max", "",
             "  Delay    Time   Description",
             "---------------------------------------------------------",
             "   0.00    0.00   clock core_clk (rise edge)",
             f"{LATENCY:7.2f} {LATENCY:7.2f}   clock network delay (propagated)"]
    time = LATENCY
    for pin, increment in points:
        time += increment
        cell = FLOP if pin.endswith(("/CLK", "/QN", "/D")) else CELL
        lines.append(f"{increment:7.2f} {time:7.2f} ^ {pin} {cell}")
    arrival = time
    required = 1111.0 + LATENCY - setup
    lines += [f"        {arrival:7.2f}   data arrival time", "",
              "1111.00 1111.00   clock core_clk (rise edge)",
              f"{LATENCY:7.2f} {1111.0 + LATENCY:7.2f}   clock network delay (propagated)",
              f"{-setup:7.2f} {required:7.2f}   library setup time",
              f"        {required:7.2f}   data required time",
              "---------------------------------------------------------",
              f"        {required:7.2f}   data required time",
              f"        {-arrival:7.2f}   data arrival time",
              "---------------------------------------------------------",
              f"        {required - arrival:7.2f}   slack ({'MET' if required >= arrival else 'VIOLATED'})", ""]
    return lines


def main():
    directory = sys.argv[1]
    late = "--late" in sys.argv[2:]
    os.makedirs(directory, exist_ok=True)
    lines = []
    for copy in ("u_port0", "u_port1"):
        for group in GROUPS:
            lines.append(f"cell_bus {copy} {group}")
            lines += report(copy, group, late and copy == "u_port1" and group == "enqueue")
    with open(os.path.join(directory, "cell_bus.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
