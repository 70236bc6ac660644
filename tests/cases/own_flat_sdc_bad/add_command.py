#!/usr/bin/env python3
# ============================================================================
# add_command.py : a partition SDC with a command flat timing cannot map
# ============================================================================
"""Usage: python3 tests/cases/own_flat_sdc_bad/add_command.py SDC_IN SDC_OUT

A source latency on rx_clk changes every path of the receive domain, and
the flat session has no translation for it, so the session must stop on
this line.
"""

import sys

LINE = "set_clock_latency -source 50 [get_clocks rx_clk]\n"

source, target = sys.argv[1:3]
text = open(source).read()
if "create_clock -name rx_clk" not in text:
    sys.exit(f"add_command: {source} defines no rx_clk")
with open(target, "w") as out:
    out.write(text if text.endswith("\n") else text + "\n")
    out.write("\n# Bad case: a command without a flat translation\n")
    out.write(LINE)
print(f"add_command: {target} ends with {LINE.strip()}")
