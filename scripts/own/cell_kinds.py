# ============================================================================
# cell_kinds.py : database loading and cell classes
# ============================================================================

import re

import odb

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return chip.getBlock()


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_NAMES)


def is_standard_cell(master):
    """Logic cells only: no macro, partition, fill, tap or decap."""
    return not master.isBlock() and not is_physical(master)


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def leaf_name(inst):
    return re.split(r"(?<!\\)/", inst.getName())[-1]


def partition_copies(block, name="cqf_port"):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == name]
