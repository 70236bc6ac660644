#!/usr/bin/env python3
# ============================================================================
# swap.py : a partition database with too many SLVT cells
# ============================================================================
"""Usage: openroad -python -exit tests/cases/own_slvt_share_bad/swap.py DB_IN DB_OUT

Swaps LVT and RVT cells to their SLVT twins, in name order, until 40% of
the cells are SLVT, against the limit of 35%.
"""

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "own"))
from cell_kinds import is_standard_cell, load  # noqa: E402

source, target = sys.argv[1:3]
block = load(source)
db = block.getDb()
cells = sorted((inst for inst in block.getInsts() if is_standard_cell(inst.getMaster())), key=lambda inst: inst.getName())
slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
swapped = 0
for inst in cells:
    if slvt >= 0.40 * len(cells):
        break
    name = inst.getMaster().getName()
    if name.endswith("_SL"):
        continue
    twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin is not None and inst.swapMaster(twin):
        slvt += 1
        swapped += 1
if slvt < 0.40 * len(cells):
    sys.exit(f"swap: only {slvt} of {len(cells)} cells could be made SLVT")
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
odb.write_db(db, target)
print(f"swap: {swapped} cells swapped, {slvt} of {len(cells)} SLVT in {target}")
