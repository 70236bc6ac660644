#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan shift simulation of a level's netlist
# ============================================================================
"""Usage: scan_flush.py LEVEL OUT (--db DATABASE | --netlist NETLIST)

Writes the netlist of DATABASE (or takes NETLIST), simulates it in Icarus
with the platform's cell models and shifts random bits through every chain
that SCAN_CHAINS in flow/LEVEL/config.mk names. Exits 1 if any chain fails.
"""

import argparse
import collections
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
TESTBENCH = os.path.join(ROOT, "tb", "scan", "scan_flush_tb.sv")

# Hard blocks without a model here: their outputs float (X in the chains'
# fan-in only). The partition's chains are flushed at its own level.
BLACK_BOXES = re.compile(r"^(fakeram\w*|fakeregfile\w*|cqf_port)$")

# Clock-to-output delay given to every flip-flop. The netlist has no other
# delay, so without it a flop behind a longer buffer or gate chain would see
# its neighbour's new value in the same time step.
CLOCK_TO_OUTPUT_NS = 0.02

# Cycles of random bits, run past each domain's flop count so that all of
# them come out
RANDOM_CYCLES = 64
FLAVOR = re.compile(r"(?<![\\\w])(\w+)_ASAP7_75t_(?:L|SL|R)\b")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][\w]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith(("//", "/*")):
            yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, width)
        self.instances = []    # (cell, name, {pin: [nets]})
        self.assigns = []      # (left, right)


def parse_expression(stream):
    """Nets of one connection, most significant first, and the token after it."""
    token = next(stream)
    if token == "{":
        nets = []
        while True:
            inner, token = parse_expression(stream)
            nets.extend(inner)
            if token == "}":
                return nets, next(stream)
            if token != ",":
                raise ValueError(f"unexpected {token} in a concatenation")
    if token in (")", ",", "}"):
        return [], token
    name = token
    token = next(stream)
    if token == "[":
        index = next(stream)
        if next(stream) != "]":
            raise ValueError(f"part select on {name} is not read")
        return [f"{name}[{index}]"], next(stream)
    return [name], token


def parse_netlist(path):
    """The top module of a flat netlist from write_verilog."""
    stream = tokens(open(path).read())
    module = None
    for token in stream:
        if token == "module":
            module = Module(next(stream))
            while next(stream) != ";":
                pass
            continue
        if module is None:
            continue
        if token == "endmodule":
            module.path = path
            return module
        if token in ("input", "output", "inout", "wire"):
            width = 1
            name = next(stream)
            if name == "[":
                high = int(next(stream))
                next(stream)
                low = int(next(stream))
                next(stream)
                width = abs(high - low) + 1
                name = next(stream)
            while True:
                if token != "wire":
                    module.ports[name] = (token, width)
                separator = next(stream)
                if separator == ";":
                    break
                name = next(stream)
            continue
        if token == "assign":
            left, _ = parse_expression(stream)
            right, _ = parse_expression(stream)
            module.assigns.append((left[0], right[0]))
            continue

        cell, name = token, next(stream)
        if next(stream) != "(":
            raise ValueError(f"{path}: unexpected text at instance {name}")
        pins = {}
        token = next(stream)
        while token != ")":
            if token == ",":
                token = next(stream)
                continue
            if token != ".":
                raise ValueError(f"{path}: unexpected {token} in instance {name}")
            pin = next(stream)
            if next(stream) != "(":
                raise ValueError(f"{path}: unexpected text at {name}/{pin}")
            nets, closing = parse_expression(stream)
            if closing != ")":
                raise ValueError(f"{path}: unexpected {closing} at {name}/{pin}")
            pins[pin] = nets
            token = next(stream)
        if next(stream) != ";":
            raise ValueError(f"{path}: no semicolon after instance {name}")
        module.instances.append((cell, name, pins))
    raise ValueError(f"{path}: no endmodule")


def cell_models():
    """Port directions and kind of every model in the platform's files."""
    files = sorted(os.path.join(CELL_MODELS, name) for name in os.listdir(CELL_MODELS)
                   if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    files.append(os.path.join(CELL_MODELS, "empty.v"))
    models = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            order = re.findall(r"\w+", match.group(2) or "")
            directions = {}
            for kind, names in re.findall(r"\b(input|output)\s+([\w\s,]+);", body):
                for port in re.findall(r"\w+", names):
                    directions[port] = kind
            models[name] = {"order": order, "directions": directions,
                            "flop": "altos_dff" in body}
    if not models:
        sys.exit(f"scan_flush: no cell models in {CELL_MODELS}")
    return files, models


def scan_chains(level):
    path = os.path.join(ROOT, "flow", level, "config.mk")
    match = re.search(r"^export\s+SCAN_CHAINS\s*=\s*(.+)$", open(path).read(), re.M)
    if not match:
        sys.exit(f"scan_flush: no SCAN_CHAINS in {path}")
    chains = collections.OrderedDict()
    for entry in match.group(1).split():
        clock, numbers = entry.split(":")
        chains[clock] = [int(number) for number in numbers.split(",")]
    return chains


# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
def base_cell(cell):
    match = FLAVOR.match(cell)
    return match.group(1) if match else cell


def model_of(cell, models):
    match = FLAVOR.match(cell)
    return models.get(f"{match.group(1)}_ASAP7_75t_R") if match else None


def netlist_facts(module, models):
    """Clock port of every scan flop, cells whose SE is not scan_en, and
    flip-flops that are neither scan flops nor reset synchronizers."""
    drivers = {}
    for cell, name, pins in module.instances:
        model = model_of(cell, models)
        if model is None:
            continue
        for pin, nets in pins.items():
            if model["directions"].get(pin) == "output" and nets:
                drivers[nets[0]] = (cell, pins)
    for left, right in module.assigns:
        drivers[left] = ("assign", {"A": [right]})

    # Input port behind a net, through the cells that follow. The routed
    # top's scan enable passes 64 repeaters on its way to the read
    # registers, so the walk is bounded by the nets seen, not by a depth.
    def input_port(net, follow):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net is None:
                return None
            if not net.startswith("\\"):
                port = module.ports.get(net.split("[")[0])
                if port and port[0] == "input":
                    return net
            if net not in drivers:
                return None
            cell, pins = drivers[net]
            pin = next((pin for prefix, pin in follow if base_cell(cell).startswith(prefix)), None)
            if pin is None:
                return None
            net = (pins.get(pin) or [None])[0]
        return None

    clock_cells = [("ICG", "CLK"), ("BUF", "A"), ("HB", "A"), ("assign", "A")]
    buffers = [("BUF", "A"), ("HB", "A"), ("assign", "A")]
    domains = {}
    loose = []
    plain = []
    for cell, name, pins in module.instances:
        base = base_cell(cell)
        model = model_of(cell, models)
        if model and model["flop"] and not base.startswith(("SDF", "DFFASR")):
            plain.append(name)
        if base.startswith("SDF"):
            domains[name] = input_port((pins.get("CLK") or [None])[0], clock_cells)
        if base.startswith(("SDF", "ICG")) and input_port((pins.get("SE") or [None])[0], buffers) != "scan_en":
            loose.append(name)
    return domains, loose, plain


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------
def write_simulation(module, models, chains, counts, folder):
    """Netlist on the RVT models, flop wrappers, black boxes and the DUT header."""
    used = {}
    missing = set()
    boxes = {}
    for cell, name, pins in module.instances:
        model = model_of(cell, models)
        if model is not None:
            used[FLAVOR.sub(r"\1_ASAP7_75t_R", cell)] = model
        elif BLACK_BOXES.match(cell):
            widths = boxes.setdefault(cell, {})
            for pin, nets in pins.items():
                widths[pin] = max(widths.get(pin, 1), len(nets))
        else:
            missing.add(cell)
    if missing:
        raise ValueError(f"no model for {', '.join(sorted(missing))}")

    # Every flavor runs on the RVT model of the same function.
    def rename(match):
        cell = f"{match.group(1)}_ASAP7_75t_R"
        return cell + "_flush" if used.get(cell, {}).get("flop") else cell

    text = FLAVOR.sub(rename, open(module.path).read())
    netlist = os.path.join(folder, "simulated.v")
    open(netlist, "w").write(text)

    wrappers = os.path.join(folder, "flops.v")
    with open(wrappers, "w") as out:
        out.write("`timescale 1ns / 1ps\n\n")
        for cell, model in sorted(used.items()):
            if not model["flop"]:
                continue
            ports = model["order"]
            outputs = [port for port in ports if model["directions"][port] == "output"]
            out.write(f"module {cell}_flush ({', '.join(ports)});\n")
            for port in ports:
                out.write(f"  {model['directions'][port]} {port};\n")
            for port in outputs:
                out.write(f"  wire {port}_cell;\n")
            connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in ports)
            out.write(f"  {cell} model ({connections});\n")
            for port in outputs:
                out.write(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_cell;\n")
            out.write("endmodule\n\n")
        for cell, widths in sorted(boxes.items()):
            out.write(f"module {cell} ({', '.join(widths)});\n")
            for pin, width in widths.items():
                range_text = f"[{width - 1}:0] " if width > 1 else ""
                out.write(f"  input {range_text}{pin};\n")
            out.write("endmodule\n\n")

    width = module.ports["scan_in"][1]
    clocks = list(chains)
    with open(os.path.join(folder, "scan_flush_dut.svh"), "w") as out:
        out.write(f"localparam int DOMAINS = {len(clocks)};\n")
        out.write(f"localparam int WIDTH   = {width};\n")
        out.write(f"localparam int RANDOM_CYCLES = {RANDOM_CYCLES};\n\n")
        for port, (direction, port_width) in module.ports.items():
            range_text = f"[{port_width - 1}:0] " if port_width > 1 else ""
            if direction == "output":
                out.write(f"wire {range_text}{port};\n")
            elif port in clocks:
                out.write(f"reg {port} = 1'b0;\n")
            elif port == "scan_en":
                out.write("reg scan_en = 1'b1;\n")
            elif port == "scan_in":
                out.write(f"reg {range_text}scan_in;\n")
            else:
                out.write(f"reg {range_text}{port} = 'x;\n")
        connections = ",\n  ".join(f".{port}({port})" for port in module.ports)
        out.write(f"\n{module.name} dut (\n  {connections}\n);\n\n")
        out.write("function automatic int cycles(input int domain);\n  case (domain)\n")
        for index, clock in enumerate(clocks):
            out.write(f"    {index}: return {counts.get(clock, 0) + RANDOM_CYCLES};\n")
        out.write("    default: return 0;\n  endcase\nendfunction\n\n")
        out.write("task automatic clock_level(input int domain, input logic level);\n  case (domain)\n")
        for index, clock in enumerate(clocks):
            out.write(f"    {index}: {clock} = level;\n")
        out.write("    default: ;\n  endcase\nendtask\n")
    return [netlist, wrappers]


def simulate(files, folder):
    binary = os.path.join(folder, "scan_flush.vvp")
    log = os.path.join(folder, "shift.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb", "-I", folder, TESTBENCH] + files
    result = subprocess.run(command, capture_output=True, text=True)
    open(os.path.join(folder, "iverilog.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"iverilog failed (exit {result.returncode}), see {folder}/iverilog.log")
    result = subprocess.run(["vvp", "-n", binary, f"+log={log}"], capture_output=True, text=True)
    open(os.path.join(folder, "vvp.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"vvp failed (exit {result.returncode}), see {folder}/vvp.log")
    return log


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def judge(log, chains, counts, width):
    """One line a chain, and whether all passed."""
    samples = collections.defaultdict(list)
    for line in open(log):
        fields = line.split()
        if len(fields) != 4 or len(fields[2]) != width or len(fields[3]) != width:
            raise RuntimeError(f"unparsed log line: {line.strip()}")
        domain, cycle = int(fields[0]), int(fields[1])
        # %b prints the most significant bit first
        samples[domain].append((cycle, fields[2][::-1], fields[3][::-1]))

    lines = []
    passed = True
    lengths = collections.defaultdict(int)
    for index, (clock, numbers) in enumerate(chains.items()):
        rows = samples.get(index, [])
        if len(rows) != counts.get(clock, 0) + RANDOM_CYCLES + 1:
            raise RuntimeError(f"{len(rows)} shift cycles logged for {clock}")
        for number in numbers:
            outputs = [row[2][number] for row in rows]
            inputs = [row[1][number] for row in rows]
            problem = None
            length = next((cycle for cycle, bit in enumerate(outputs) if bit in "01"), None)
            if length is None:
                problem = f"scan_out stays {outputs[-1]} for {len(outputs)} cycles"
            elif length == 0:
                problem = "scan_out is known before the first shift, so the chain holds no flop"
            else:
                lengths[clock] += length
                for cycle in range(length, len(outputs)):
                    expected = inputs[cycle - length]
                    if length % 2:
                        expected = {"0": "1", "1": "0"}.get(expected, expected)
                    if outputs[cycle] != expected:
                        problem = (f"cycle {cycle}: scan_out {outputs[cycle]}, "
                                   f"expected {expected} from cycle {cycle - length}")
                        break
            for other, other_rows in samples.items():
                if other != index and problem is None:
                    held = {row[2][number] for row in other_rows}
                    if len(held) > 1:
                        problem = f"scan_out moves while only {list(chains)[other]} runs"
            verdict = "FAIL" if problem else "PASS"
            passed &= problem is None
            shown = "-" if length is None else str(length)
            lines.append(f"{verdict}  chain {number:<3d} {clock:<10s} length {shown:>6s}"
                         + (f"  {problem}" if problem else ""))

    for clock in chains:
        if lengths[clock] != counts.get(clock, 0):
            passed = False
            lines.append(f"FAIL  {clock} chains hold {lengths[clock]} flops, "
                         f"the netlist has {counts.get(clock, 0)} scan flops on {clock}")
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=["cqf_port", "cqf_top"])
    parser.add_argument("out")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--netlist")
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "report.txt")
    if os.path.exists(report):
        os.remove(report)

    lines = []
    passed = False
    try:
        netlist = arguments.netlist
        if arguments.db:
            if not os.path.isfile(arguments.db):
                raise RuntimeError(f"no database {arguments.db}")
            netlist = os.path.join(folder, f"{arguments.level}.v")
            environment = dict(os.environ, SCAN_FLUSH_DB=os.path.abspath(arguments.db), SCAN_FLUSH_NETLIST=netlist)
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     os.path.join(ROOT, "scripts", "scan_flush_write.tcl")],
                                    env=environment, capture_output=True, text=True)
            if result.returncode != 0 or not os.path.isfile(netlist):
                raise RuntimeError(f"write_verilog failed: {(result.stdout + result.stderr).strip()[-400:]}")
        chains = scan_chains(arguments.level)
        files, models = cell_models()
        module = parse_netlist(netlist)
        for port in ("scan_en", "scan_in", "scan_out"):
            if port not in module.ports:
                raise RuntimeError(f"{module.name} has no {port} port")

        domains, loose, plain = netlist_facts(module, models)
        counts = collections.Counter(domains.values())
        gates = sum(1 for cell, _, _ in module.instances if base_cell(cell).startswith("ICG"))
        lines.append(f"scan_flush: {module.name}, {len(domains)} scan flops, " + ", ".join(
            f"{counts.get(clock, 0)} on {clock}" for clock in chains) + f", {gates} clock gates")
        for clock in sorted((clock for clock in counts if clock not in chains), key=str):
            lines.append(f"FAIL  {counts[clock]} scan flops on {clock or 'no clock port'}, which has no chain")
        if plain:
            lines.append(f"FAIL  {len(plain)} flip-flops without asynchronous reset are off the chains, "
                         f"for example {plain[0]}")
        if loose:
            lines.append(f"FAIL  {len(loose)} scan flops or clock gates have SE off scan_en, "
                         f"for example {loose[0]}")

        sources = write_simulation(module, models, chains, counts, folder)
        log = simulate(files + sources, folder)
        verdicts, passed = judge(log, chains, counts, module.ports["scan_in"][1])
        lines.extend(verdicts)
        passed &= not any(line.startswith("FAIL") for line in lines)
    except (RuntimeError, ValueError, OSError, StopIteration) as error:
        lines.append(f"FAIL  scan_flush could not run: {error}")
        passed = False

    lines.append(f"scan_flush: {arguments.level} {'PASS' if passed else 'FAIL'}")
    open(report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
