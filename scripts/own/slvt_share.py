#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells per level
# ============================================================================
"""Usage: openroad -python -exit scripts/own/slvt_share.py OUT_DIR LEVEL=DATABASE ...

With both cqf_port and cqf_top given, the whole design is counted too.
"""

import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_kinds import is_standard_cell, load, partition_copies  # noqa: E402
from verdict import Verdict, run  # noqa: E402

SHARE_LIMIT = 0.35


def count(block):
    flavors = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_standard_cell(master):
            flavors[master.getName().rsplit("_", 1)[-1]] += 1
    return flavors


def judge(verdict, what, slvt, cells):
    if cells == 0:
        verdict.item(False, f"{what}: no standard cell")
        return
    share = slvt / cells
    verdict.item(share <= SHARE_LIMIT,
                 f"{what} SLVT: {slvt} of {cells} cells = {share:.1%} (at most {SHARE_LIMIT:.0%})")


def body(verdict):
    counts = {}
    copies = 0
    for argument in sys.argv[2:]:
        level, _, path = argument.partition("=")
        if not verdict.need(path, f"{level} database"):
            continue
        block = load(path)
        counts[level] = count(block)
        if level == "cqf_top":
            copies = len(partition_copies(block))
        verdict.detail(f"{level}: {path}")
        for flavor, number in sorted(counts[level].items()):
            verdict.detail(f"  {flavor:<4} {number:>8}")
        judge(verdict, level, counts[level]["SL"], sum(counts[level].values()))

    if {"cqf_port", "cqf_top"} <= counts.keys():
        slvt = copies * counts["cqf_port"]["SL"] + counts["cqf_top"]["SL"]
        cells = copies * sum(counts["cqf_port"].values()) + sum(counts["cqf_top"].values())
        judge(verdict, f"whole design ({copies} partitions and the top)", slvt, cells)


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    run(Verdict("slvt_share", sys.argv[1]), body)
