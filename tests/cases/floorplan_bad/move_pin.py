# ============================================================================
# move_pin.py : a partition with one MAC pin on the wrong edge
# ============================================================================
"""Usage: openroad -python -exit tests/cases/floorplan_bad/move_pin.py SOURCE_DIR OUT_DIR STAGE

Copies the floorplan and the placed STAGE database of the partition into
OUT_DIR, with mac_rx_valid moved from the south edge to the north edge, so
that scripts/check_floorplan.py must fail on it.
"""

import os
import shutil
import sys

import odb

source, out, stage = sys.argv[1:4]
os.makedirs(out, exist_ok=True)
shutil.copy(os.path.join(source, "2_floorplan.odb"), os.path.join(out, "2_floorplan.odb"))

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(source, f"{stage}.odb"))
block = db.getChip().getBlock()
die = block.getDieArea()

bterm = block.findBTerm("mac_rx_valid")
for bpin in bterm.getBPins():
    boxes = [(box.getTechLayer(), box.xMin(), box.xMax(), box.yMax() - box.yMin()) for box in bpin.getBoxes()]
    for box in list(bpin.getBoxes()):
        odb.dbBox_destroy(box)
    for layer, x_min, x_max, height in boxes:
        odb.dbBox_create(bpin, layer, x_min, die.yMax() - height, x_max, die.yMax())

odb.write_db(db, os.path.join(out, f"{stage}.odb"))
print(f"mac_rx_valid moved to the north edge in {out}/{stage}.odb")
