#!/usr/bin/env python3
# ============================================================================
# arrivals.py : flat core_clk arrivals with one partition pin late
# ============================================================================
"""Usage: python3 tests/cases/own_clock_tree_bad/arrivals.py OUT_DIR [--late-pin]

Writes a flat functional session at the slow corner in which every window
is met. With --late-pin, u_port5's clock pin and its sinks arrive 30 ps
late, so its pin lands at 330 ps against 290 to 310.
"""

import os
import sys

out = sys.argv[1]
late = 30.0 if "--late-pin" in sys.argv[2:] else 0.0
os.makedirs(out, exist_ok=True)
header = "pin,cell,transition,early_ps,late_ps\n"


def row(pin, cell, arrival):
    return f"{pin},{cell},rise,{arrival * 0.95:.2f},{arrival * 1.05:.2f}\n"


# Port at 20 ps (its driving cell), so every figure counts from there
with open(os.path.join(out, "core_clk_pins.csv"), "w") as pins:
    pins.write(header + row("core_clk", "port", 20.0))
    for copy in range(8):
        shift = late if copy == 5 else 0.0
        pins.write(row(f"u_port{copy}/clkbuf_0_core_clk/A", f"u_port{copy}", 320.0 + shift))

with open(os.path.join(out, "core_clk_sinks.csv"), "w") as sinks:
    sinks.write(header)
    for copy in range(8):
        shift = late if copy == 5 else 0.0
        for index in range(100):
            sinks.write(row(f"u_port{copy}/core_state[{index}]$_DFF_P_/CLK", "SDFHx1_ASAP7_75t_L",
                            540.0 + shift + (index % 31) - 15))
    for index in range(200):
        sinks.write(row(f"u_qman/count[{index}]$_DFFE_PP_/CLK", "SDFHx1_ASAP7_75t_L", 540.0 + (index % 21) - 10))
    for bank in range(8):
        for half in range(2):
            sinks.write(row(f"u_buffer/g_bank[{bank}].g_half[{half}].u_sram/u_macro/clk", "fakeram7_256x256", 460.0))
        for unit in ("u_linkram", "u_bufmgr"):
            for clock in ("rclk", "wclk"):
                sinks.write(row(f"{unit}/g_bank[{bank}].u_rf/u_macro/{clock}", "fakeregfile_64x64", 460.0))

with open(os.path.join(out, "summary.txt"), "w") as summary:
    summary.write("copies 8\npropagated 1\nsinks_without_arrival 0\n")
with open(os.path.join(out, "status"), "w") as status:
    status.write("0\n")
print(f"arrivals: {out}{', u_port5 30 ps late' if late else ''}")
