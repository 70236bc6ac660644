#!/usr/bin/env python3
# ============================================================================
# cut_chain.py : ties one scan flop's SI low in a netlist
# ============================================================================
"""Usage: cut_chain.py NETLIST OUT [--chain N]

Walks chain N (default 1) from scan_in[N] through SI pins and port buffers
and ties the SI of the flop halfway along to 1'b0, so the first half of
the chain no longer reaches scan_out[N].
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_flush  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=1)
    arguments = parser.parse_args()

    module = scan_flush.parse_netlist(arguments.netlist)
    shift_loads = {}
    buffer_outputs = {}
    for cell, name, pins in module.instances:
        base = scan_flush.base_cell(cell)
        if base.startswith("SDF") and pins.get("SI"):
            shift_loads[pins["SI"][0]] = (name, pins["QN"][0] if pins.get("QN") else None)
        elif base.startswith("BUF") and pins.get("A") and pins.get("Y"):
            buffer_outputs[pins["A"][0]] = pins["Y"][0]

    # Chain order
    chain = []
    net = f"scan_in[{arguments.chain}]"
    while net is not None and len(chain) <= len(shift_loads):
        if net in shift_loads:
            name, net = shift_loads[net]
            chain.append(name)
        else:
            net = buffer_outputs.get(net)
    if len(chain) < 2:
        sys.exit(f"cut_chain: chain {arguments.chain} has {len(chain)} flops")

    # Tie the middle flop's SI low
    victim = chain[len(chain) // 2]
    text = open(arguments.netlist).read()
    start = re.search(re.escape(victim) + r"\s*\(", text)
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start.start():end])
    if count != 1:
        sys.exit(f"cut_chain: no SI pin on {victim}")
    open(arguments.out, "w").write(text[:start.start()] + statement + text[end:])
    print(f"cut_chain: chain {arguments.chain} cut at {victim}, flop {len(chain) // 2 + 1} of {len(chain)}")


if __name__ == "__main__":
    main()
