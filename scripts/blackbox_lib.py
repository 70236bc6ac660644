#!/usr/bin/env python3
# ============================================================================
# blackbox_lib.py : pins-only Liberty view of a block
# ============================================================================
"""Usage: blackbox_lib.py DESIGN_JSON OUT.lib [--liberty FILE ...]

Writes a library with one cell, the top of DESIGN_JSON, whose pins are the
ports of its RTL as Yosys elaborates them. The cell has no arcs and no
area, so a level that reads it sees the block as a black box, and the
level's synthesis report counts only its own logic. --liberty names cell
libraries that the RTL instantiates from.
"""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
YOSYS_SECONDS = 300

PORT = re.compile(r"^(input|output|inout) \[(\d+):(\d+)\] (\w+)$")


def ports_of(design, libraries):
    top = design["top"]
    with tempfile.TemporaryDirectory() as folder:
        listing = Path(folder) / "ports.txt"
        script = [f"read_liberty -lib {library}" for library in libraries]
        script.append("read_slang -D SYNTHESIS --ignore-assertions --top " + top + " " + " ".join(design["files"]))
        script.append(f"tee -q -o {listing} portlist {top}")
        try:
            result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], cwd=ROOT, capture_output=True,
                                    text=True, timeout=YOSYS_SECONDS)
        except FileNotFoundError:
            sys.exit("blackbox_lib: yosys not found")
        except subprocess.TimeoutExpired:
            sys.exit(f"blackbox_lib: yosys took over {YOSYS_SECONDS} s")
        if result.returncode != 0 or not listing.is_file():
            sys.exit(f"blackbox_lib: yosys failed on {top}\n{result.stdout}{result.stderr}")
        lines = listing.read_text().splitlines()

    if not lines or lines[0] != f"module {top}":
        sys.exit(f"blackbox_lib: the port list does not begin with module {top}")
    ports = []
    for line in lines[1:]:
        match = PORT.match(line.strip())
        if not match:
            sys.exit(f"blackbox_lib: unparsed line in the port list: {line}")
        direction, high, low, name = match.groups()
        ports.append((name, direction, int(high), int(low)))
    if not ports:
        sys.exit(f"blackbox_lib: {top} has no ports")
    return top, ports


def liberty(top, ports):
    widths = sorted({(high, low) for _, _, high, low in ports if high != low})
    text = [
        f"library ({top}) {{",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  capacitive_load_unit (1, ff);",
        "  leakage_power_unit : \"1pW\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "",
    ]
    for high, low in widths:
        text += [
            f"  type (bus_{high}_{low}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {abs(high - low) + 1};",
            f"    bit_from : {high};",
            f"    bit_to : {low};",
            f"    downto : {'true' if high > low else 'false'};",
            "  }",
        ]
    text += ["", f"  cell ({top}) {{", "    area : 0;", "    interface_timing : true;"]
    for name, direction, high, low in ports:
        if high == low:
            text += [f"    pin ({name}) {{", f"      direction : {direction};"]
        else:
            text += [f"    bus ({name}) {{", f"      bus_type : bus_{high}_{low};", f"      direction : {direction};"]
        if direction != "output":
            text.append("      capacitance : 0;")
        text.append("    }")
    text += ["  }", "}"]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--liberty", action="append", default=[])
    arguments = parser.parse_args()

    design = json.loads((ROOT / arguments.design).read_text())
    top, ports = ports_of(design, arguments.liberty)
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(liberty(top, ports))
    print(f"{out}: {top} with {len(ports)} ports, {sum(abs(h - l) + 1 for _, _, h, l in ports)} pins")


if __name__ == "__main__":
    main()
