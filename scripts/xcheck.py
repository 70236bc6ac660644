#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset check of both levels
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOOL_SECONDS = 120
LISTED = 12

LEVELS = {
    "cqf_port": ("designs/cqf_port.json", "tb/xcheck/xcheck_port_tb.sv"),
    "cqf_top":  ("design.json",           "tb/xcheck/xcheck_top_tb.sv"),
}
MONITOR = "tb/xcheck/xcheck_monitor.sv"
CLOCK_GATE = "tb/xcheck/icg_model.v"

SUMMARY = re.compile(r"XCHECK level (\S+) outputs (\d+) unknown (\d+) checked from core cycle (\d+) to (\d+) ")
RESULT = re.compile(r"XCHECK (known|unknown|note) +(\S.*?\S) +(\d+ (of +\d+ )?samples|unknown in \d+ samples)")


class ToolError(Exception):
    pass


def run(command, log, stdout=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stdout or output, stderr=output,
                                    timeout=TOOL_SECONDS)
        except FileNotFoundError:
            raise ToolError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise ToolError(f"{command[0]} ran past {TOOL_SECONDS} s, see {log}")
    if result.returncode != 0:
        raise ToolError(f"{command[0]} exited with {result.returncode}, see {log}")


def check_level(level, replacements, out):
    description, bench = LEVELS[level]
    design = json.load(open(ROOT / description))
    work = out / level
    work.mkdir(parents=True, exist_ok=True)

    # Design files, with any replacement
    files = list(design["files"])
    for original, copy in replacements.items():
        if original in files:
            files[files.index(original)] = copy
    macros = [name for name in design["bench"]["files"] if name.startswith("rtl/macros/")]

    # Icarus 13 cannot elaborate the RTL (cqf_ring_node assigns an enum from
    # a conditional without a cast), so Yosys converts it to plain Verilog.
    # The flow keeps every register and its reset and adds no initial value,
    # so a register without a reset starts unknown.
    netlist = work / f"{level}.v"
    script = "; ".join(
        [f"read_verilog -lib {CLOCK_GATE}"]
        + [f"read_verilog -sv -lib {name}" for name in macros]
        + [f"read_slang --threads 1 --keep-hierarchy {' '.join(files)}",
           f"hierarchy -top {design['top']}",
           "proc",
           "bwmuxmap",
           "opt_clean",
           f"write_verilog -noattr {netlist}"])
    run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script], work / "yosys.out")
    if "initial" in netlist.read_text():
        raise ToolError(f"{netlist} holds an initial block, so some register is initialized")

    # The design's assertions are left out: the sign-off bench checks them,
    # and here an unknown input fails them every cycle.
    image = work / "sim.vvp"
    compile_log = work / "iverilog.log"
    run(["iverilog", "-g2012", "-gno-assertions", "-o", str(image), "-s", Path(bench).stem,
         bench, MONITOR, str(netlist), CLOCK_GATE] + macros, compile_log)
    if compile_log.read_text().strip():
        raise ToolError(f"iverilog warned, see {compile_log}")

    simulation_log = work / "sim.log"
    with open(simulation_log, "w") as output:
        run(["vvp", "-n", str(image)], work / "vvp.err", stdout=output)

    # Result lines
    summary = None
    known = []
    unknown = []
    for line in simulation_log.read_text().splitlines():
        if not line.startswith("XCHECK"):
            continue
        match = SUMMARY.match(line)
        if match and match.group(1) == level:
            summary = match
            continue
        match = RESULT.match(line)
        if not match:
            raise ToolError(f"unparsed line in {simulation_log}: {line}")
        if match.group(1) == "known":
            known.append(match.group(2))
        elif match.group(1) == "unknown":
            unknown.append(match.group(2))
    if summary is None:
        raise ToolError(f"no summary line in {simulation_log}")
    outputs = int(summary.group(2))
    if len(known) + len(unknown) != outputs or len(unknown) != int(summary.group(3)):
        raise ToolError(f"{simulation_log} lists {len(known)} known and {len(unknown)} unknown "
                        f"of {outputs} outputs, against its summary")
    return outputs, unknown, summary.group(4), summary.group(5)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY")
    parser.add_argument("--out", default="build/xcheck")
    arguments = parser.parse_args()

    replacements = dict(item.split("=", 1) for item in arguments.replace)
    for original, copy in replacements.items():
        listed = any(original in json.load(open(ROOT / LEVELS[level][0]))["files"]
                     for level in arguments.level or LEVELS)
        if not listed or not (ROOT / copy).is_file():
            sys.exit(f"FAIL replacement {original}={copy}: not a listed file with an existing copy")

    out = ROOT / arguments.out
    failed = False
    for level in arguments.level or LEVELS:
        start = time.monotonic()
        try:
            outputs, unknown, first, last = check_level(level, replacements, out)
        except ToolError as error:
            print(f"FAIL {level}: {error}")
            failed = True
            continue
        verdict = "FAIL" if unknown else "PASS"
        print(f"{verdict} {level}: {len(unknown)} of {outputs} control outputs unknown from core cycle "
              f"{first} to {last} after reset ({time.monotonic() - start:.0f} s)")
        for name in unknown[:LISTED]:
            print(f"  unknown {name}")
        if len(unknown) > LISTED:
            print(f"  and {len(unknown) - LISTED} more in {out / level / 'sim.log'}")
        failed = failed or bool(unknown)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
