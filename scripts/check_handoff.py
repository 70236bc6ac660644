#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off views present and readable
# ============================================================================
"""Usage: python3 scripts/check_handoff.py HANDOFF_DIR OUT_DIR TECH_LEF LIBS_DIR

LIBS_DIR holds libs_slow.txt, libs_typical.txt and libs_fast.txt, the
top's Liberty lists at each corner (kit, SRAMs and the partition's models).
"""

import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own"))
from verdict import ROOT, Verdict, run  # noqa: E402

LEVELS = ("cqf_port", "cqf_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SESSION = os.path.join(ROOT, "scripts", "check_handoff.tcl")
THREADS = "2"
SLACK_TOLERANCE = 0.01
WIRE_PS = 1.0
WIRE_TOLERANCE = 0.01


def views(level):
    names = ["6_final.gds", "6_final.v", f"{level}.lef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"6_final_{corner}.spef" for corner in CORNERS]
    names += [f"{mode}.sdc" for mode in MODES]
    if level == "cqf_top":
        names.append("cqf_top_core_clk.txt")
    return names


# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------
GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^;"]*)"?\s*;')
VALUES = re.compile(r'values\s*\(([^)]*)\)')


def delay_tables(path):
    """{(pin, related pin, timing type, table): [values]} of the delay tables."""
    tables = {}
    stack = []
    attributes = [{}]
    text = open(path).read()
    token = re.compile(r'\}|' + GROUP.pattern + '|' + VALUES.pattern + '|' + ATTRIBUTE.pattern)
    for match in token.finditer(text):
        if match.group(0) == "}":
            stack.pop()
            attributes.pop()
        elif match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            attributes.append({})
        elif match.group(3) is not None:
            kind, _ = stack[-1]
            if kind in ("cell_rise", "cell_fall"):
                pin = next(name for group, name in reversed(stack) if group in ("pin", "bus"))
                timing = attributes[-2]
                key = (pin, timing.get("related_pin", ""), timing.get("timing_type", ""), kind)
                numbers = [float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', match.group(3))]
                tables.setdefault(key, []).append(numbers)
        else:
            attributes[-1][match.group(4)] = match.group(5).strip()
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return tables


def check_corners(verdict, level, directory):
    """Corner order of the delay tables; False stops the check."""
    tables = {corner: delay_tables(os.path.join(directory, f"{level}_{corner}.lib")) for corner in CORNERS}
    slow, typical, fast = (tables[corner] for corner in CORNERS)
    if not verdict.item(slow.keys() == fast.keys() == typical.keys() and len(slow) > 0,
                        f"{level} Liberty: {len(slow)} delay tables at SS, {len(typical)} at TT, {len(fast)} at FF"):
        return False

    # A path of wire alone (a MAC clock from its pin to the partition's) is
    # not faster at FF, since every corner has the same extraction.
    points = {key: list(zip(*(sum(tables[corner][key], []) for corner in ("fast", "typical", "slow")))) for key in slow}
    wires = sorted(key for key in slow if max(sum(slow[key], [])) < WIRE_PS)
    cells = sorted(key for key in slow if key not in wires)
    slower = [key for key in cells if not all(low < high for low, _, high in points[key])]
    spread = [key for key in wires if not all(max(values) - min(values) <= WIRE_TOLERANCE for values in points[key])]
    outside = [key for key in cells if not all(low < middle < high for low, middle, high in points[key])]
    for what, keys in (("not faster at FF than at SS", slower), ("wire only, spread over corners", spread),
                       ("TT outside FF to SS", outside)):
        for key in keys[:5]:
            values = " / ".join(f"{min(row[index] for row in points[key]):.2f}" for index in range(3))
            verdict.detail(f"  {level} {what}: {' '.join(key)}, least value at FF / TT / SS {values} ps")

    ordered = verdict.item(bool(cells) and not slower,
                           f"{level} Liberty: {len(cells) - len(slower)} of {len(cells)} delay tables of {WIRE_PS:g} ps "
                           f"or more faster at FF than at SS at every point")
    ordered &= verdict.item(not spread,
                            f"{level} Liberty: {len(wires) - len(spread)} of {len(wires)} delay tables under {WIRE_PS:g} ps "
                            f"within {WIRE_TOLERANCE:g} ps over the corners")
    verdict.item(not outside,
                 f"{level} Liberty: {len(cells) - len(outside)} of {len(cells)} delay tables of {WIRE_PS:g} ps "
                 f"or more at TT between FF and SS at every point")
    return ordered


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Run by KLayout's Python: each cell's shapes, instances and box in both
# files, and for a cell in both, whether it covers the same area on every
# layer once its shapes are merged
GDS_SCRIPT = """
import sys
import klayout.db as db

layouts = []
for path in sys.argv[1:3]:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
    for cell in layout.each_cell():
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print("CELL", path, cell.name, shapes, cell.child_instances(), cell.bbox().to_s())

def cover(layout, cell):
    found = {}
    for layer in layout.layer_indexes():
        region = db.Region(cell.shapes(layer)).merged()
        if not region.is_empty():
            info = layout.get_info(layer)
            found[(info.layer, info.datatype)] = (region.area(), region.count())
    return found

first, second = layouts
for cell in first.each_cell():
    other = second.cell(cell.name)
    if other is not None:
        print("SAME" if cover(first, cell) == cover(second, other) else "DIFFERS", cell.name)
"""


def gds_cells(partition, top):
    """{path: {name: (shapes, instances, box)}} and {name: same cover} of the two GDS files."""
    python = os.environ.get("PYTHON_EXE", "python3")
    result = subprocess.run([python, "-c", GDS_SCRIPT, partition, top], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"KLayout could not read the GDS files: {result.stderr.strip()[-300:]}")
    cells = {partition: {}, top: {}}
    same = {}
    for line in result.stdout.splitlines():
        if line.startswith("CELL "):
            _, path, name, shapes, instances, box = line.split(" ", 5)
            cells[path][name] = (int(shapes), int(instances), box)
        elif line.split(" ")[0] in ("SAME", "DIFFERS"):
            verdict_word, name = line.split(" ", 1)
            same[name] = verdict_word == "SAME"
    return cells, same


def check_gds(verdict, handoff):
    partition = os.path.join(handoff, "cqf_port", "6_final.gds")
    top_path = os.path.join(handoff, "cqf_top", "6_final.gds")
    cells, same = gds_cells(partition, top_path)
    port, top = cells[partition], cells[top_path]
    own = port.get("cqf_port")
    passed = verdict.item(own is not None and own[0] + own[1] > 0,
                          f"cqf_port GDS: cell cqf_port with {own[0] if own else 0} shapes and {own[1] if own else 0} instances")
    merged = top.get("cqf_port")
    passed &= verdict.item(merged is not None and merged == own,
                           f"cqf_top GDS: cell cqf_port merged as in the partition's GDS "
                           f"({merged[0] if merged else 0} shapes, {merged[1] if merged else 0} instances, {merged[2] if merged else '-'})")

    # The merge adds the partition's copy of a library cell to the top's own,
    # so such a cell holds every shape twice and covers the same area.
    different = sorted(name for name, equal in same.items() if not equal)
    doubled = sorted(name for name in same if name != "cqf_port" and top[name][0] == 2 * port[name][0])
    verdict.detail(f"  cqf_top GDS: {len(doubled)} of {len(same)} cells shared with the partition hold each shape twice")
    passed &= verdict.item(bool(same) and not different,
                           f"cqf_top GDS: {len(same) - len(different)} of {len(same)} cells shared with the partition's GDS "
                           f"cover the same area on every layer" + (f" (not {', '.join(different[:3])})" if different else ""))
    passed &= verdict.item("cqf_top" in top and top["cqf_top"][1] > 0,
                           f"cqf_top GDS: cell cqf_top with {top['cqf_top'][1] if 'cqf_top' in top else 0} instances")
    return passed


# ----------------------------------------------------------------------------
# Tool sessions
# ----------------------------------------------------------------------------
def session(verdict, tool, step, level, handoff, out, environment):
    log = os.path.join(out, f"{level}_{step}.log")
    command = [tool, "-no_splash", "-threads", THREADS, "-exit", SESSION]
    if tool == "openroad":
        command.insert(1, "-no_init")
    env = dict(os.environ, CHECK_STEP=step, CHECK_LEVEL=level, CHECK_VIEWS=os.path.join(handoff, level), **environment)
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    lines = open(log).read().splitlines()
    verdict.detail(f"{level} {step}: {log}")
    blocks = {}
    current = None
    for line in lines:
        if line.startswith("@@ begin "):
            current = line[len("@@ begin "):]
            blocks[current] = {"problems": [], "result": None}
        elif line.startswith("@@ end ") and current:
            blocks[current]["result"] = line[len("@@ end ") + len(current):].strip()
            current = None
        elif current and re.match(r'^(\[(WARNING|ERROR)|(Warning|Error)\b)', line):
            blocks[current]["problems"].append(line)
    if result.returncode or not blocks:
        verdict.item(False, f"{level} {step}: {tool} ended with {result.returncode} after {len(blocks)} steps "
                     f"({lines[-1] if lines else 'no output'})")
    return blocks


def judge(verdict, level, blocks, name, what):
    block = blocks.get(name)
    if block is None:
        verdict.item(False, f"{level} {what}: not reached")
        return None
    result = block["result"] or "did not finish"
    failed = result.startswith("error") or block["result"] is None or block["problems"]
    problems = f", {len(block['problems'])} warnings or errors ({block['problems'][0][:120]})" if block["problems"] else ""
    verdict.item(not failed, f"{level} {what}: {result}{problems}")
    return None if failed else result


def slack_lines(text):
    """{(corner, side): (worst slack, total negative slack)} of 'corner side ws tns' lines."""
    found = {}
    for line in text.replace(";", "\n").splitlines():
        if line.strip():
            corner, side, worst, total = line.split()
            found[(corner, side)] = (float(worst), float(total))
    return found


def check_slack(verdict, level, mode, handoff, result):
    """The written SDC times as the flow's SDC did in the session that wrote it."""
    record = os.path.join(handoff, "work", f"{level}_{mode}.slack")
    if result is None or not verdict.need(record, f"{level} {mode} slack of the writing session"):
        return
    written = slack_lines(open(record).read())
    read = slack_lines(result)
    worst = max((abs(read[key][0] - written[key][0]) + abs(read[key][1] - written[key][1])
                 for key in written if key in read), default=None)
    summary = ", ".join(f"{read[(corner, 'max')][0]:+.3f} ps at {corner}"
                        for corner in CORNERS if (corner, "max") in read) or "none"
    verdict.item(read.keys() == written.keys() and worst is not None and worst <= SLACK_TOLERANCE,
                 f"{level} {mode}.sdc times as flow/{level}/{mode}.sdc did: worst setup slack {summary}, "
                 f"largest difference {worst if worst is not None else '-'} ps")


def check_sessions(verdict, level, handoff, out, tech_lef, libs):
    environment = {f"CHECK_LIBS_{corner}": libs[corner] for corner in CORNERS}
    environment["CHECK_TECH_LEF"] = tech_lef

    blocks = session(verdict, "sta", "liberty", level, handoff, out, environment)
    for corner in CORNERS:
        judge(verdict, level, blocks, f"liberty {corner}", f"{level}_{corner}.lib in sta")

    for mode in MODES:
        blocks = session(verdict, "sta", mode, level, handoff, out, environment)
        if mode == "func":
            judge(verdict, level, blocks, "netlist func", "6_final.v linked in sta")
            for corner in CORNERS:
                judge(verdict, level, blocks, f"spef func {corner}", f"6_final_{corner}.spef by read_spef -corner {corner}")
        judge(verdict, level, blocks, f"sdc {mode}", f"{mode}.sdc read back")
        check_slack(verdict, level, mode, handoff, judge(verdict, level, blocks, f"slack {mode}", f"{mode}.sdc timed"))

    blocks = session(verdict, "openroad", "lef", level, handoff, out, environment)
    judge(verdict, level, blocks, "lef", f"{level}.lef in openroad")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def body(verdict):
    handoff, out, tech_lef, libs_dir = sys.argv[1:5]

    missing = 0
    for level in LEVELS:
        for name in views(level):
            path = os.path.join(handoff, level, name)
            size = os.path.getsize(path) if os.path.isfile(path) else None
            if size is None:
                verdict.item(False, f"{level}/{name}: missing")
            elif size == 0:
                verdict.item(False, f"{level}/{name}: empty")
            else:
                verdict.item(True, f"{level}/{name}: {size:,} bytes")
                continue
            missing += 1
    libs = {corner: os.path.join(libs_dir, f"libs_{corner}.txt") for corner in CORNERS}
    inputs = [verdict.need(tech_lef, "technology LEF")] + [verdict.need(libs[corner], f"{corner} Liberty list") for corner in CORNERS]
    # Each group reads what the one before found sound, so the check
    # stops at the first group that fails.
    if missing or not all(inputs):
        verdict.detail("Views or inputs are missing, so none was read.")
        return
    if not all([check_corners(verdict, level, os.path.join(handoff, level)) for level in LEVELS]):
        verdict.detail("The Liberty views are not faster at FF than at SS, so no session was run.")
        return
    if not check_gds(verdict, handoff):
        verdict.detail("The GDS views are wrong, so no session was run.")
        return
    for level in LEVELS:
        check_sessions(verdict, level, handoff, out, tech_lef, libs)


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    run(Verdict("handoff-check", sys.argv[2]), body)
