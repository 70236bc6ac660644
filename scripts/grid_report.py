#!/usr/bin/env python3
# ============================================================================
# grid_report.py : drop and track share from a grid_drop session
# ============================================================================
"""Usage: python3 scripts/grid_report.py OUT_DIR VOLTS NET ...

Reads OUT_DIR/log.txt, OUT_DIR/status, OUT_DIR/NET.voltage.csv and
OUT_DIR/tracks.csv, and writes OUT_DIR/summary.txt. Anything missing or
unread fails the run, as does a session that left power unset.
"""

import csv
import os
import re
import sys

LAYERS = ("M5", "M6", "M7")
MAP_BIN_UM = 4.0
MAP_BINS = 7
AREAS = ("die", "srams", "spine")
HOT_SPOTS = 5


class Unread(Exception):
    pass


def read_log(path, nets):
    text = open(path).read()
    if "grid_drop: done" not in text:
        raise Unread(f"{path}: the session did not finish")
    power = re.search(r"grid_drop: ([\d.]+) mW set; (\d+) names not in the database", text)
    if not power:
        raise Unread(f"{path}: no line with the power set")
    if int(power.group(2)):
        raise Unread(f"{path}: {power.group(2)} instances of the power table are not in the database")
    reports = {}
    for block in text.split("########## IR report #################")[1:]:
        net = re.search(r"^Net\s+:\s+(\S+)", block, re.M)
        percent = re.search(r"^Percentage drop\s+:\s+([\d.]+) %", block, re.M)
        if not (net and percent):
            raise Unread(f"{path}: an IR report without its net or percentage")
        reports[net.group(1)] = float(percent.group(1))
    for net in nets:
        if net not in reports:
            raise Unread(f"{path}: no IR report for {net}")
    return float(power.group(1)), reports


def read_drops(path, net, volts):
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Unread(f"{path}: not a voltage file")
        for row in reader:
            try:
                voltage = float(row[5])
                drop = volts - voltage if net != "VSS" else voltage
                rows.append((drop, row[0].replace("\\", ""), float(row[3]), float(row[4])))
            except (IndexError, ValueError):
                raise Unread(f"{path}: cannot read {row}")
    if not rows:
        raise Unread(f"{path}: no instance")
    rows.sort(reverse=True)
    return rows


def drop_map(rows):
    """Worst drop (mV) in square bins around the worst instance, north up."""
    _, _, x0, y0 = rows[0]
    half = MAP_BINS * MAP_BIN_UM / 2
    bins = {}
    for drop, _, x, y in rows:
        column = int((x - x0 + half) // MAP_BIN_UM)
        row = int((y - y0 + half) // MAP_BIN_UM)
        if 0 <= column < MAP_BINS and 0 <= row < MAP_BINS:
            bins[row, column] = max(bins.get((row, column), 0.0), drop)
    lines = [f"  worst drop (mV) in {MAP_BIN_UM:g} um bins, lower left corners in um",
             "  " + " " * 9 + "".join(f"{x0 - half + column * MAP_BIN_UM:7.1f}" for column in range(MAP_BINS))]
    for row in reversed(range(MAP_BINS)):
        cells = "".join(f"{1e3 * bins[row, column]:7.2f}" if (row, column) in bins else "      -"
                        for column in range(MAP_BINS))
        lines.append(f"  y {y0 - half + row * MAP_BIN_UM:7.1f} {cells}")
    return lines


def read_tracks(path):
    shares = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                shares[row["layer"], row["area"]] = float(row["share"])
            except (KeyError, ValueError):
                raise Unread(f"{path}: cannot read {row}")
    for layer in LAYERS:
        for area in AREAS:
            if (layer, area) not in shares:
                raise Unread(f"{path}: no {layer} row for the {area}")
    return shares


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip())
        sys.exit(2)
    out, volts, nets = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
    lines = []
    try:
        status_path = os.path.join(out, "status")
        if not os.path.isfile(status_path):
            raise Unread(f"{status_path}: missing")
        status = open(status_path).read().strip()
        if status != "0":
            raise Unread(f"the openroad session ended with status {status}")
        milliwatts, reports = read_log(os.path.join(out, "log.txt"), nets)
        lines.append(f"power set      {milliwatts:9.3f} mW")
        for net in nets:
            percent = reports[net]
            rows = read_drops(os.path.join(out, f"{net}.voltage.csv"), net, volts)
            drop = rows[0][0]
            # The solver prints two decimals; its figure and the voltage file must agree.
            if abs(100 * drop / volts - percent) > 0.006:
                raise Unread(f"{net}: {percent:.2f} % in the log, {100 * drop / volts:.3f} % in the voltage file")
            lines.append(f"drop {net:<9} {100 * drop / volts:9.2f} %  {drop * 1e3:6.2f} mV  (solver {percent:.2f} %)")
            for spot_drop, name, x, y in rows[:HOT_SPOTS]:
                lines.append(f"  {spot_drop * 1e3:6.2f} mV  {name} ({x:.2f}, {y:.2f})")
            lines.extend(drop_map(rows))
        shares = read_tracks(os.path.join(out, "tracks.csv"))
        lines.append("tracks taken   " + "".join(f"{area:>8}" for area in AREAS))
        for layer in LAYERS:
            lines.append(f"  {layer:<12} " + "".join(f"{100 * shares[layer, area]:7.1f}%" for area in AREAS))
    except (OSError, Unread) as error:
        print(f"grid-drop: FAIL  {error}")
        sys.exit(1)
    with open(os.path.join(out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
