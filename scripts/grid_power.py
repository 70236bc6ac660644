#!/usr/bin/env python3
# ============================================================================
# grid_power.py : instance power for the top's drop analysis
# ============================================================================
"""Usage: python3 scripts/grid_power.py INSTANCES_TSV LIMITS_TOML PORT_REPORT OUT_TSV

INSTANCES_TSV is the power check's instances.tsv of the top's sign-off
run. Each macro gets its supply budget from the limits' [power] macro_mw
on top of its workload power, and each partition the power of its own
sign-off run (power_mw in PORT_REPORT, that run's report.json), as the
drop check takes them.
"""

import json
import sys
import tomllib

PARTITION = "cqf_port"


def fail(text):
    print(f"grid_power: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip())
    instances_path, limits_path, report_path, out_path = sys.argv[1:]

    try:
        with open(limits_path, "rb") as stream:
            budgets = tomllib.load(stream)["power"]["macro_mw"]
        with open(report_path) as stream:
            partition_mw = json.load(stream)["figures"]["power_mw"]
        lines = open(instances_path).read().splitlines()
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read an input: {error}")

    header = lines[0].split("\t") if lines else []
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        fail(f"{instances_path}: no instance, cell and total_w columns")
    total_column = header.index("total_w")

    rows = []
    added = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            watts = float(fields[total_column])
        except (IndexError, ValueError):
            fail(f"{instances_path}:{number}: cannot read '{line[:80]}'")
        name, cell = fields[0], fields[1]
        if cell in budgets:
            watts += budgets[cell] * 1e-3
            added[cell] = added.get(cell, 0) + 1
        elif cell == PARTITION:
            watts += partition_mw * 1e-3
            added[cell] = added.get(cell, 0) + 1
        rows.append((name, watts))

    for cell in list(budgets) + [PARTITION]:
        if not added.get(cell):
            fail(f"no instance of {cell} in {instances_path}")

    with open(out_path, "w") as stream:
        stream.write("instance\twatts\n")
        for name, watts in rows:
            stream.write(f"{name}\t{watts:.9e}\n")

    total = sum(watts for _, watts in rows)
    print(f"grid_power: {len(rows)} instances, {total * 1e3:.2f} mW")
    for cell, count in sorted(added.items()):
        print(f"grid_power:   {count:3d} x {cell}")


if __name__ == "__main__":
    main()
