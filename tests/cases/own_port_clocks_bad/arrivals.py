#!/usr/bin/env python3
# ============================================================================
# arrivals.py : partition port clock arrivals with one late tx_clk sink
# ============================================================================
"""Usage: python3 tests/cases/own_port_clocks_bad/arrivals.py OUT_DIR [--late-sink]

Writes a partition clock session for rx_clk and tx_clk, each with 60 ps of
skew and 290 ps of insertion. With --late-sink, one tx_clk flop arrives
40 ps after the others, which makes 100 ps of skew against 80.
"""

import os
import sys

out = sys.argv[1]
late_sink = "--late-sink" in sys.argv[2:]
os.makedirs(out, exist_ok=True)
header = "pin,cell,transition,early_ps,late_ps\n"


def row(pin, cell, arrival):
    return f"{pin},{cell},rise,{arrival - 4:.2f},{arrival + 4:.2f}\n"


with open(os.path.join(out, "summary.txt"), "w") as summary:
    for clock in ("rx_clk", "tx_clk"):
        with open(os.path.join(out, f"{clock}_port.csv"), "w") as port:
            port.write(header + row(clock, "port", 15.0))
        with open(os.path.join(out, f"{clock}_sinks.csv"), "w") as sinks:
            sinks.write(header)
            for index in range(300):
                arrival = 245.0 + (index % 61)
                if late_sink and clock == "tx_clk" and index == 150:
                    arrival = 345.0
                sinks.write(row(f"u_{clock}_mac/data[{index}]$_DFF_P_/CLK", "SDFHx1_ASAP7_75t_L", arrival))
        summary.write(f"{clock}_sinks_without_arrival 0\n")
with open(os.path.join(out, "status"), "w") as status:
    status.write("0\n")
print(f"arrivals: {out}{', one tx_clk sink 40 ps late' if late_sink else ''}")
