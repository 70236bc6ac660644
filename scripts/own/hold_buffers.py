#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold-buffer area per level
# ============================================================================
"""Usage: openroad -python -exit scripts/own/hold_buffers.py OUT_DIR LEVEL=DATABASE ..."""

import csv
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_kinds import area_um2, is_standard_cell, leaf_name, load  # noqa: E402
from verdict import Verdict, run  # noqa: E402

SHARE_LIMIT = 0.10

# repair_timing -hold names its buffers holdN. Delay cells (HB*) are
# counted whatever their name, because an ECO may insert them by hand.
HOLD_NAME = re.compile(r"^hold")
DELAY_MASTER = re.compile(r"^HB\d")


def is_hold_buffer(inst):
    return bool(HOLD_NAME.match(leaf_name(inst)) or DELAY_MASTER.match(inst.getMaster().getName()))


def measure(verdict, level, path):
    if not verdict.need(path, f"{level} database"):
        return
    block = load(path)
    dbu = block.getDbUnitsPerMicron()
    cell_area = hold_area = 0.0
    masters = Counter()
    rows = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_standard_cell(master):
            continue
        area = area_um2(master, dbu)
        cell_area += area
        if is_hold_buffer(inst):
            hold_area += area
            masters[master.getName()] += 1
            rows.append((inst.getName(), master.getName(), f"{area:.4f}"))

    with open(verdict.path(f"{level}_hold_buffers.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["instance", "master", "area_um2"])
        writer.writerows(rows)
    verdict.detail(f"{level}: {path}")
    for name, count in masters.most_common():
        verdict.detail(f"  {name:<28} {count:>7}")

    if cell_area == 0:
        verdict.item(False, f"{level}: no standard cell in {path}")
        return
    share = hold_area / cell_area
    verdict.item(share < SHARE_LIMIT,
                 f"{level} hold buffers: {len(rows)} cells, {hold_area:.1f} of {cell_area:.1f} um2 "
                 f"standard-cell area = {share:.2%} (under {SHARE_LIMIT:.0%})")


def body(verdict):
    for argument in sys.argv[2:]:
        level, _, path = argument.partition("=")
        measure(verdict, level, path)


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    run(Verdict("hold_buffers", sys.argv[1]), body)
