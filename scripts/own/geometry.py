#!/usr/bin/env python3
# ============================================================================
# geometry.py : partition abstract and routed M6 against the outline
# ============================================================================
"""Usage: openroad -python -exit scripts/own/geometry.py OUT_DIR TECH_LEF PORT_LEF PORT_DATABASE

PORT_LEF is the abstract that the top reads. PORT_DATABASE is the
partition's routed database, whose M6 wires and supply straps are counted.
"""

import bisect
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_kinds import load  # noqa: E402
from verdict import Verdict, run  # noqa: E402

ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
M6_SHARE_MIN = 1 / 3

# Pin sides in the partition's own frame
SIDES = [
    (r"^(mac_|rx_|tx_)", "south"),
    (r"^(enq_|deq_|cyc_)", "north"),
]


# ----------------------------------------------------------------------------
# M6 tracks
# ----------------------------------------------------------------------------
def track_positions(layer, height, grid=None):
    """Centre lines of the horizontal M6 tracks inside 0..height (DBU)."""
    if grid is not None and grid.getNumGridPatternsY() > 0:
        positions = [y for y in grid.getGridY() if 0 <= y <= height]
        if positions:
            return positions
    pitch = layer.getPitchY() or layer.getPitch()
    return list(range(pitch // 2, height, pitch))


def free_tracks(layer, positions, shapes):
    """Tracks whose wire keeps its spacing to every shape (y ranges)."""
    reach = layer.getWidth() // 2 + layer.getSpacing()
    blocked = sorted((low - reach, high + reach) for low, high in shapes)
    merged = []
    for low, high in blocked:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    starts = [low for low, _ in merged]
    free = 0
    for y in positions:
        index = bisect.bisect_right(starts, y) - 1
        if index < 0 or y >= merged[index][1]:
            free += 1
    return free


def judge_tracks(verdict, what, free, total):
    share = free / total if total else 0.0
    verdict.item(total > 0 and share >= M6_SHARE_MIN,
                 f"{what}: {free} of {total} M6 tracks free across the partition = {share:.1%} (at least a third)")


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def side(box, width, height):
    if box.yMin() <= 0:
        return "south"
    if box.yMax() >= height:
        return "north"
    if box.xMin() <= 0:
        return "west"
    if box.xMax() >= width:
        return "east"
    return "inside"


def check_abstract(verdict, tech_lef, port_lef, grid):
    if not (verdict.need(tech_lef, "technology LEF") and verdict.need(port_lef, "partition abstract")):
        return
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    library = odb.read_lef(db, port_lef)
    master = next((master for lib in db.getLibs() for master in lib.getMasters()
                   if master.getName() == "cqf_port"), None)
    if library is None or master is None:
        verdict.item(False, f"abstract: no cqf_port macro in {port_lef}")
        return
    dbu = db.getTech().getDbUnitsPerMicron()
    width, height = master.getWidth(), master.getHeight()

    aspect = width / height
    verdict.item(abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                 f"abstract outline {width / dbu:.2f} x {height / dbu:.2f} um, aspect {aspect:.3f} (2 within 2%)")

    wrong = []
    checked = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((edge for pattern, edge in SIDES if re.search(pattern, mterm.getName())), None)
        if expected is None:
            continue
        checked += 1
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        actual = {side(box, width, height) for box in boxes} or {"none"}
        if actual != {expected}:
            wrong.append(f"{mterm.getName()} on {'/'.join(sorted(actual))}, expected {expected}")
    for line in wrong:
        verdict.detail(f"abstract pin: {line}")
    verdict.item(checked > 0 and not wrong,
                 f"abstract pins: MAC south, cell buses and schedule north, {checked} pins, "
                 f"{len(wrong)} wrong{': ' + wrong[0] if wrong else ''}")

    m6 = db.getTech().findLayer("M6")
    shapes = [(box.yMin(), box.yMax()) for box in master.getObstructions() if box.getTechLayer() == m6]
    shapes += [(box.yMin(), box.yMax()) for mterm in master.getMTerms() for mpin in mterm.getMPins()
               for box in mpin.getGeometry() if box.getTechLayer() == m6]
    positions = track_positions(m6, height, grid)
    judge_tracks(verdict, "abstract", free_tracks(m6, positions, shapes), len(positions))


# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
def wire_shapes(net, layer):
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if not box.isVia() and box.getTechLayer() == layer:
                found.append((box.yMin(), box.yMax()))
    return found


def check_routed(verdict, block):
    m6 = block.getTech().findLayer("M6")
    die = block.getDieArea()
    signal = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    connected = [net for net in signal if len(net.getITerms()) + len(net.getBTerms()) > 1]
    routed = sum(1 for net in connected if net.getWire() is not None)
    if not verdict.item(connected and routed == len(connected),
                        f"routed database: {routed} of {len(connected)} connected signal nets have wires"):
        return
    shapes = []
    for net in signal:
        shapes += wire_shapes(net, m6)
    signal_shapes = len(shapes)
    for net in block.getNets():
        for swire in net.getSWires():
            shapes += [(box.yMin(), box.yMax()) for box in swire.getWires()
                       if not box.isVia() and box.getTechLayer() == m6]
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            shapes += [(box.yMin(), box.yMax()) for box in bpin.getBoxes() if box.getTechLayer() == m6]
    verdict.detail(f"routed database: {signal_shapes} M6 signal shapes, {len(shapes) - signal_shapes} supply and pin shapes")
    positions = [y - die.yMin() for y in track_positions(m6, die.yMax(), block.findTrackGrid(m6))
                 if y >= die.yMin()]
    shapes = [(low - die.yMin(), high - die.yMin()) for low, high in shapes]
    judge_tracks(verdict, "routed database", free_tracks(m6, positions, shapes), len(positions))


def body(verdict):
    tech_lef, port_lef, port_db = sys.argv[2:5]
    block = load(port_db) if verdict.need(port_db, "partition database") else None
    grid = block.findTrackGrid(block.getTech().findLayer("M6")) if block else None
    check_abstract(verdict, tech_lef, port_lef, grid)
    if block is not None:
        check_routed(verdict, block)


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    run(Verdict("geometry", sys.argv[1]), body)
