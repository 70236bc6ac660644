#!/usr/bin/env python3
# ============================================================================
# inject.py : a partition database padded with hold buffers
# ============================================================================
"""Usage: openroad -python -exit tests/cases/own_hold_buffers_bad/inject.py DB_IN DB_OUT

Adds unconnected BUFx2 cells named as repair_timing -hold names them, until
they make 12% of the standard-cell area, against the limit of 10%.
"""

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "own"))
from cell_kinds import area_um2, is_standard_cell, load  # noqa: E402

source, target = sys.argv[1:3]
block = load(source)
dbu = block.getDbUnitsPerMicron()
master = next(filter(None, (block.getDb().findMaster(f"BUFx2_ASAP7_75t_{flavor}") for flavor in ("L", "R", "SL"))), None)
if master is None:
    sys.exit("inject: no BUFx2 master in the database")

area = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts() if is_standard_cell(inst.getMaster()))
hold = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts()
           if is_standard_cell(inst.getMaster()) and inst.getName().startswith("hold"))
added = 0
while hold < 0.12 * area:
    odb.dbInst_create(block, master, f"hold_injected_{added}")
    hold += area_um2(master, dbu)
    area += area_um2(master, dbu)
    added += 1
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
odb.write_db(block.getDb(), target)
print(f"inject: {added} hold buffers added to {target}")
