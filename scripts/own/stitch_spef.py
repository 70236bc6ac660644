#!/usr/bin/env python3
# ============================================================================
# stitch_spef.py : one flat SPEF from the top's and the partition's
# ============================================================================
"""Usage: python3 scripts/own/stitch_spef.py TOP_NETLIST TOP_SPEF PORT_SPEF OUT_SPEF

Every copy of cqf_port in TOP_NETLIST gets the partition's nets under its
instance name. A net that crosses a partition pin becomes one network: the
top's part and the part inside each copy it reaches, joined at the pin.
"""

import re
import sys

HEADER_END = ("*NAME_MAP", "*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")
UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")

# The partition's port node and the top's pin node must be one node. Where
# the partition's SPEF never names its port in a resistor (the placement
# estimate joins it through subnode 0), this small resistor (in the top's
# unit) joins them.
JOIN_RESISTANCE = "0.0001"


class Spef:
    """Header and units of one file; its nets are read once, in order."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.names = {}
        self.stream = open(path)
        self.number = 0
        self.pending = None
        for number, text in self.lines():
            keyword = text.split()[0]
            if keyword in HEADER_END:
                self.pending = (number, text)
                break
            self.header.append(text)
            if keyword in UNITS:
                self.units[keyword] = text

    def lines(self):
        if self.pending:
            yield self.pending
            self.pending = None
        for line in self.stream:
            self.number += 1
            text = line.strip()
            if text and not text.startswith("//"):
                yield self.number, text

    def nets(self):
        section = "body"
        net = part = None
        for number, text in self.lines():
            keyword = text.split()[0]
            if keyword == "*NAME_MAP":
                section = "map"
                continue
            if keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "skip"
                continue
            if keyword == "*D_NET":
                fields = text.split()
                net = {"name": self.expand(fields[1]), "cap": float(fields[2]),
                       "conn": [], "cap_lines": [], "res": []}
                section = "net"
                part = None
                continue
            if section == "map":
                fields = text.split(maxsplit=1)
                if len(fields) != 2 or not fields[0].startswith("*"):
                    raise ValueError(f"{self.path}:{number}: name map line cannot be read: {text}")
                self.names[fields[0]] = fields[1]
                continue
            if section == "skip":
                continue
            if section != "net":
                raise ValueError(f"{self.path}:{number}: line outside a net: {text}")
            if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                part = keyword
                continue
            if keyword == "*END":
                yield net
                section = "body"
                continue
            fields = text.split()
            if part == "*CONN" and keyword in ("*P", "*I"):
                net["conn"].append([keyword, self.expand(fields[1])] + fields[2:])
            elif part == "*CAP" and len(fields) in (3, 4):
                net["cap_lines"].append([self.expand(field) for field in fields[1:-1]] + [fields[-1]])
            elif part == "*RES" and len(fields) == 4:
                net["res"].append([self.expand(fields[1]), self.expand(fields[2]), fields[3]])
            elif part != "*INDUC":
                raise ValueError(f"{self.path}:{number}: line cannot be read: {text}")
        if section != "body":
            raise ValueError(f"{self.path}: ends inside a net")
        self.stream.close()

    def expand(self, token):
        if not token.startswith("*"):
            return token
        head, colon, tail = token.partition(":")
        if head not in self.names:
            raise ValueError(f"{self.path}: {head} is not in the name map")
        return self.names[head] + colon + tail


SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def unit(spef, key):
    """The value of one unit of *C_UNIT or *R_UNIT, in farads or ohms."""
    fields = spef.units.get(key, "").split()
    if len(fields) != 3 or fields[2].upper() not in SCALE:
        raise ValueError(f"{spef.path}: {key} cannot be read: '{spef.units.get(key)}'")
    return float(fields[1]) * SCALE[fields[2].upper()]


def scaled(net, cap, res):
    """A partition net in the top's units."""
    if cap == 1.0 and res == 1.0:
        return net
    return {"name": net["name"], "cap": net["cap"] * cap, "conn": net["conn"],
            "cap_lines": [line[:-1] + [f"{float(line[-1]) * cap:.6g}"] for line in net["cap_lines"]],
            "res": [line[:2] + [f"{float(line[2]) * res:.6g}"] for line in net["res"]]}


def plain(name):
    return name.replace("\\", "")


def split_node(node):
    """(owner, rest) of 'owner:rest', or (node, None) for a port."""
    index = node.rfind(":")
    if index <= 0 or node[index - 1] == "\\":
        return node, None
    return node[:index], node[index + 1:]


def local(name):
    """A flat partition name as one level under a copy: its '/' escaped."""
    return re.sub(r"(?<!\\)/", r"\\/", name)


def inside(copy, node):
    """A partition node under the copy's name. Ports become the copy's pin."""
    owner, rest = split_node(node)
    if rest is None:
        return f"{copy}:{owner}"
    return f"{copy}/{local(owner)}:{rest}"


def copy_net(net, copy):
    """The partition net as seen under one copy."""
    conn = []
    for kind, name, *tail in net["conn"]:
        if kind == "*P":
            continue
        conn.append(["*I", inside(copy, name)] + tail)
    caps = [[inside(copy, node) for node in line[:-1]] + [line[-1]] for line in net["cap_lines"]]
    res = [[inside(copy, line[0]), inside(copy, line[1]), line[2]] for line in net["res"]]
    ports = [name for kind, name, *_ in net["conn"] if kind == "*P"]
    named = {node for line in net["res"] for node in line[:2]}
    for port in ports:
        if port not in named:
            subnodes = sorted((node for node in named if split_node(node)[0] == net["name"]),
                              key=lambda node: int(split_node(node)[1]) if split_node(node)[1].isdigit() else 0)
            if subnodes:
                res.append([f"{copy}:{port}", inside(copy, subnodes[0]), JOIN_RESISTANCE])
    return {"conn": conn, "cap_lines": caps, "res": res, "cap": net["cap"]}


def write_net(stream, name, parts):
    stream.write(f"*D_NET {name} {sum(part['cap'] for part in parts):.6g}\n*CONN\n")
    for part in parts:
        for entry in part["conn"]:
            stream.write(" ".join(entry) + "\n")
    stream.write("*CAP\n")
    index = 0
    for part in parts:
        for line in part["cap_lines"]:
            index += 1
            stream.write(f"{index} {' '.join(line)}\n")
    stream.write("*RES\n")
    index = 0
    for part in parts:
        for line in part["res"]:
            index += 1
            stream.write(f"{index} {' '.join(line)}\n")
    stream.write("*END\n\n")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist, top_path, port_path, out_path = sys.argv[1:5]
    copies = re.findall(r"^\s*cqf_port\s+(\\?\S+)\s*\(", open(netlist).read(), re.M)
    if not copies:
        sys.exit(f"stitch_spef: no cqf_port instance in {netlist}")
    copies = [plain(copy) for copy in copies]
    top = Spef(top_path)
    port = Spef(port_path)
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if top.units.get(key) != port.units.get(key):
            sys.exit(f"stitch_spef: {key} differs: '{top.units.get(key)}' against '{port.units.get(key)}'")

    # The partition's values in the top's units
    cap = unit(port, "*C_UNIT") / unit(top, "*C_UNIT")
    res = unit(port, "*R_UNIT") / unit(top, "*R_UNIT")
    port_nets = [scaled(net, cap, res) for net in port.nets()]

    # The partition's nets by the port they reach
    by_port = {}
    for net in port_nets:
        for kind, name, *_ in net["conn"]:
            if kind == "*P":
                by_port[plain(name)] = net
    joined = {copy: set() for copy in copies}

    with open(out_path, "w") as stream:
        for line in top.header:
            if line.startswith("*DESIGN "):
                line = '*DESIGN "cqf_top"'
            stream.write(line + "\n")
        stream.write("\n")

        # Top nets, with the inside of every partition pin they reach
        top_nets = 0
        for net in top.nets():
            top_nets += 1
            parts = [{"conn": [], "cap_lines": net["cap_lines"], "res": net["res"], "cap": net["cap"]}]
            for entry in net["conn"]:
                owner, pin = split_node(entry[1])
                copy = plain(owner)
                inner = by_port.get(plain(pin)) if entry[0] == "*I" and copy in joined and pin else None
                if inner is None:
                    # A pin that nothing inside uses keeps its place in the top's network
                    parts[0]["conn"].append(entry)
                    continue
                parts.append(copy_net(inner, owner))
                joined[copy].add(id(inner))
            write_net(stream, net["name"], parts)

        # Nets inside each copy, and port nets that the top left alone
        for copy in copies:
            for net in port_nets:
                if id(net) in joined[copy]:
                    continue
                write_net(stream, f"{copy}/{local(net['name'])}", [copy_net(net, copy)])

    total = sum(len(names) for names in joined.values())
    print(f"stitch_spef: {top_nets} top nets, {len(port_nets)} partition nets in {len(copies)} copies, "
          f"{total} pin crossings joined, written to {out_path}")


if __name__ == "__main__":
    main()
