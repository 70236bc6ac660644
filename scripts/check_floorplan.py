#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
"""Usage: openroad -python -exit scripts/check_floorplan.py LEVEL [BUILD_DIR [STAGE]]

LEVEL is cqf_port or cqf_top. BUILD_DIR (default build/flow/LEVEL) holds
2_floorplan.odb and the placed STAGE (default 3_place; 3_3_place_gp in CI).
Anything that cannot be read is a failure.
"""

import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
START_UTILIZATION = (0.52, 0.56)
PLACED_UTILIZATION_MAX = 0.75
PORT_ASPECT = 2.0
M6_RESERVED = (0.36, 0.38)
PORT_CHANNEL_MAX = 12.0
BANK_CHANNEL = 24.0
LINK_CHANNEL = 10.0
ROUTING_LAYERS = {"cqf_port": ("M2", "M6"), "cqf_top": ("M2", "M7")}
SUPPLY_TOP_LAYER = {"cqf_port": "M6", "cqf_top": "M9"}
CHAINS = {"cqf_port": {0: "core_clk", 1: "rx_clk", 2: "tx_clk", 3: "ring_clk"},
          "cqf_top": {32: "core_clk", 33: "core_clk", 34: "ring_clk"}}
PORT_SIDES = [
    (r"^(mac_|rx_|tx_)", "south"),
    (r"^(enq_|deq_|cyc_|core_|scan_)", "north"),
    (r"^ring_(in|clk|rst)", "west"),
    (r"^ring_out", "east"),
]
TOP_SIDES = [
    (r"^mac[0-3]_", "north"),
    (r"^mac[4-7]_", "south"),
    (r"^(core_|time_ns|ring_|scan_)", "west"),
]

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    if not os.path.isfile(path):
        check(False, f"{path} exists")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def setting(level, name):
    text = open(os.path.join(ROOT, "flow", level, "config.mk")).read()
    match = re.search(rf"^export {name}\s*\??=\s*(\S+)", text, re.M)
    return match.group(1) if match else None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def cell_area(block):
    dbu = block.getDbUnitsPerMicron()
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if is_cell(inst)) / dbu / dbu


def free_area(block):
    core = block.getCoreArea()
    area = core.dx() * core.dy()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            area -= box.getDX() * box.getDY()
    dbu = block.getDbUnitsPerMicron()
    return area / dbu / dbu


def side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


# ----------------------------------------------------------------------------
# Outline, utilization and keep-outs
# ----------------------------------------------------------------------------
def check_outline(level, start, placed):
    die = start.getDieArea()
    width, height = microns(start, die.dx()), microns(start, die.dy())
    if level == "cqf_port":
        check(abs(width / height - PORT_ASPECT) < 0.01,
              f"outline {width:.2f} x {height:.2f} um is twice as wide as deep")
        utilization = cell_area(start) / free_area(start)
        check(START_UTILIZATION[0] <= utilization <= START_UTILIZATION[1],
              f"start utilization {utilization:.1%} (scan flops in) within 54% +- 2 points")
    utilization = cell_area(placed) / free_area(placed)
    check(utilization <= PLACED_UTILIZATION_MAX, f"placed utilization {utilization:.1%} at most 75%")


def check_m6_reserve(block):
    m6 = block.getTech().findLayer("M6")
    core = block.getCoreArea()
    reserved = sum(obstruction.getBBox().getDY() for obstruction in block.getObstructions()
                   if obstruction.getBBox().getTechLayer() == m6)
    share = reserved / core.dy()
    # Each band loses a wire width and two spacings at its edges, so a third
    # of the M6 tracks takes about 36% of the core height.
    check(M6_RESERVED[0] <= share <= M6_RESERVED[1],
          f"M6 kept free for the top over {share:.1%} of the core height (36% to 38%)")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def check_pins(level, block):
    rules = PORT_SIDES if level == "cqf_port" else TOP_SIDES
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if not bterm.getBPins():
            wrong.append(f"{name} unplaced")
            continue
        expected = next((edge for pattern, edge in rules if re.search(pattern, name)), None)
        actual = side(block, bterm)
        if expected is None or actual != expected:
            wrong.append(f"{name} on {actual}, expected {expected}")
    check(not wrong, f"every pin on its edge ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def macros_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: [int(text) if text.isdigit() else text
                                           for text in re.split(r"(\d+)", inst.getName())])


def check_macros(block):
    die = block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 40, f"{len(macros)} macros and partitions placed, 40 expected")
    loose = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check(not loose, f"every macro fixed ({len(loose)} loose)")
    outside = [inst.getName() for inst in macros
               if inst.getBBox().xMin() < die.xMin() or inst.getBBox().yMin() < die.yMin()
               or inst.getBBox().xMax() > die.xMax() or inst.getBBox().yMax() > die.yMax()]
    check(not outside, f"every macro inside the die ({len(outside)} outside)")
    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()) and min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
                overlaps.append(f"{first.getName()} / {second.getName()}")
    check(not overlaps, f"no macros overlap ({len(overlaps)}{': ' + overlaps[0] if overlaps else ''})")

    ports = macros_of(block, "cqf_port")
    wrong = [inst.getName() for inst in ports
             if inst.getOrient() != ("MX" if int(inst.getName()[-1]) < 4 else "R0")]
    check(len(ports) == 8 and not wrong, f"partitions: north row MX, south row R0 ({len(wrong)} wrong)")
    for row in (range(0, 4), range(4, 8)):
        boxes = sorted((ports[index].getBBox() for index in row), key=lambda box: box.xMin())
        gaps = [microns(block, right.xMin() - left.xMax()) for left, right in zip(boxes, boxes[1:])]
        check(all(0 <= gap <= PORT_CHANNEL_MAX for gap in gaps),
              f"channels between partitions {', '.join(f'{gap:.1f}' for gap in gaps)} um, at most 12")

    rams = macros_of(block, "fakeram7_256x256")
    wrong = []
    for bank in range(len(rams) // 2):
        left, right = rams[2 * bank], rams[2 * bank + 1]
        channel = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
        if left.getOrient() != "MY" or right.getOrient() != "R0" or abs(channel - BANK_CHANNEL) > 0.1:
            wrong.append(f"bank {bank}")
    check(len(rams) == 16 and not wrong, f"banks: left MY, right R0, {BANK_CHANNEL:.0f} um channel ({len(wrong)} wrong)")

    frees = macros_of(block, "fakeregfile_64x64")
    wrong = []
    for pair in range(len(frees) // 2):
        left, right = frees[pair], frees[pair + len(frees) // 2]
        channel = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
        if left.getOrient() != "MY" or right.getOrient() != "R0" or abs(channel - LINK_CHANNEL) > 0.1:
            wrong.append(f"free lists {pair} and {pair + len(frees) // 2}")
    check(len(frees) == 8 and not wrong,
          f"free lists upright: left MY, right R0, {LINK_CHANNEL:.0f} um channel ({len(wrong)} wrong)")

    links = macros_of(block, "fakeregfile_128x64")
    wrong = []
    for pair in range(len(links) // 2):
        left, right = links[pair], links[pair + len(links) // 2]
        channel = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
        if left.getOrient() != "MY" or right.getOrient() != "R0" or abs(channel - LINK_CHANNEL) > 0.1:
            wrong.append(f"link RAMs {pair} and {pair + len(links) // 2}")
    check(len(links) == 8 and not wrong,
          f"link RAMs upright: left MY, right R0, {LINK_CHANNEL:.0f} um channel ({len(wrong)} wrong)")


def check_keepouts(block):
    halo = 1.0 * block.getDbUnitsPerMicron()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = 0
    for inst in block.getInsts():
        if not is_cell(inst) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            if (box.xMax() > macro.xMin() - halo and box.xMin() < macro.xMax() + halo
                    and box.yMax() > macro.yMin() - halo and box.yMin() < macro.yMax() + halo):
                intruders += 1
                break
    check(intruders == 0, f"no cell within 1 um of a macro ({intruders} inside)")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net):
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        net = upstream.getNet() if upstream else None
    return None


def buffered_from(net):
    """The input port behind a net, through buffers only. Placement repair
    strings scan_en to some of the top's flops through 66 buffers in
    series (run top-33), so the walk goes up to 1,024 deep."""
    for _ in range(1024):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
            return None
        net = source.getInst().findITerm("A").getNet()
    return None


def through_buffers(net):
    """The pins and ports that a net reaches, through buffers only."""
    pins, ports, nets = [], [], [net]
    for _ in range(64):
        if not nets:
            break
        following = []
        for each in nets:
            ports.extend(bterm.getName() for bterm in each.getBTerms() if bterm.getIoType() == "OUTPUT")
            for iterm in each.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith("BUF"):
                    output = inst.findITerm("Y").getNet()
                    if output is not None:
                        following.append(output)
                else:
                    pins.append(iterm)
        nets = following
    return pins, ports


def check_scan(level, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF[HL]QN", inst.getMaster().getName())]
    check(not plain, f"no plain flop left ({len(plain)})")
    loose = [inst.getName() for inst in flops if buffered_from(inst.findITerm("SE").getNet()) != "scan_en"]
    check(not loose, f"every scan flop's SE on scan_en ({len(loose)} not)")

    domain = {inst.getName(): clock_port(inst.findITerm("CLK").getNet()) for inst in flops}
    seen = set()
    for number, clock in CHAINS[level].items():
        port_in = block.findBTerm(f"scan_in[{number}]")
        port_out = block.findBTerm(f"scan_out[{number}]")
        if port_in is None or port_out is None or port_in.getNet() is None:
            check(False, f"chain {number} has its ports")
            continue
        net = port_in.getNet()
        walked = []
        ends = False
        while net is not None:
            pins, ports = through_buffers(net)
            loads = [iterm for iterm in pins if iterm.getMTerm().getName() == "SI"]
            if f"scan_out[{number}]" in ports:
                ends = True
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            walked.append(inst)
            net = inst.findITerm("QN").getNet()
        mixed = {domain[inst.getName()] for inst in walked} - {clock}
        check(ends and walked and not mixed,
              f"chain {number}: {len(walked)} flops on {clock}, ends at scan_out"
              + (f", mixed with {sorted(mixed)}" if mixed else "") + ("" if ends else ", broken"))
        if walked:
            tail = walked[-1]
            source = driver(tail.findITerm("D").getNet())
            first_stage = (source is not None and source.getInst().getMaster().getName().startswith(("SDF", "DFF"))
                           and domain.get(source.getInst().getName(), clock) != clock)
            check(not first_stage, f"chain {number} does not end on a synchronizer's first stage")
    if level == "cqf_port":
        missing = len(flops) - len(seen)
        check(missing == 0, f"every scan flop on a chain ({missing} off)")
    else:
        own = [inst for inst in flops if inst.getName() not in seen]
        check(not own, f"every scan flop of the top on a chain ({len(own)} off)")


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
def check_layers(level, block):
    low, high = ROUTING_LAYERS[level]
    check(setting(level, "MIN_ROUTING_LAYER") == low and setting(level, "MAX_ROUTING_LAYER") == high,
          f"flow routes {setting(level, 'MIN_ROUTING_LAYER')} to {setting(level, 'MAX_ROUTING_LAYER')}, {low} to {high} wanted")
    tech = block.getTech()
    top = tech.findLayer(SUPPLY_TOP_LAYER[level]).getRoutingLevel()
    used = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None:
                    used.add(layer.getRoutingLevel())
    check(used and max(used) == top, f"supply grid tops out on {SUPPLY_TOP_LAYER[level]}")


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ROUTING_LAYERS:
        sys.exit(__doc__)
    level = sys.argv[1]
    build = sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "build", "flow", level)
    stage = sys.argv[3] if len(sys.argv) > 3 else "3_place"
    placed_path = os.path.join(build, stage + ".odb")
    print(f"check_floorplan: {level}, {placed_path}")
    start = load(os.path.join(build, "2_floorplan.odb"))
    placed = load(placed_path)
    if start is not None and placed is not None:
        check_outline(level, start, placed)
        check_pins(level, placed)
        check_layers(level, placed)
        check_scan(level, placed)
        if level == "cqf_port":
            check_m6_reserve(placed)
        else:
            check_macros(placed)
            check_keepouts(placed)
    print(f"CHECK {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
