#!/usr/bin/env python3
# ============================================================================
# arrivals.py : core_clk arrivals with one bank macro off its schedule
# ============================================================================
"""Usage: python3 tests/cases/own_skew_schedule_bad/arrivals.py OUT_DIR [--off-plan]

Writes flat functional sessions at the slow and fast corners (OUT_DIR/slow,
OUT_DIR/fast) with every macro clock pin 80 ps ahead of the other sinks at
SS and 50 ps at FF. With --off-plan, bank 2's second macro is only 50 ps
early at SS, 30 ps off the plan.
"""

import os
import sys

out = sys.argv[1]
off_plan = "--off-plan" in sys.argv[2:]
header = "pin,cell,transition,early_ps,late_ps\n"


def row(pin, cell, arrival):
    return f"{pin},{cell},rise,{arrival - 5:.2f},{arrival + 5:.2f}\n"


for corner, mean, early in (("slow", 540.0, 80.0), ("fast", 300.0, 50.0)):
    session = os.path.join(out, corner)
    os.makedirs(session, exist_ok=True)
    with open(os.path.join(session, "core_clk_sinks.csv"), "w") as sinks:
        sinks.write(header)
        for index in range(400):
            sinks.write(row(f"u_port{index % 8}/state[{index}]$_DFF_P_/CLK", "SDFHx1_ASAP7_75t_L",
                            mean + (index % 21) - 10))
        for bank in range(8):
            for half in range(2):
                offset = 50.0 if off_plan and corner == "slow" and (bank, half) == (2, 1) else early
                sinks.write(row(f"u_buffer/g_bank[{bank}].g_half[{half}].u_sram/u_macro/clk", "fakeram7_256x256",
                                mean - offset))
            for unit in ("u_linkram", "u_bufmgr"):
                for clock in ("rclk", "wclk"):
                    sinks.write(row(f"{unit}/g_bank[{bank}].u_rf/u_macro/{clock}", "fakeregfile_64x64", mean - early))
    with open(os.path.join(session, "summary.txt"), "w") as summary:
        summary.write("copies 8\npropagated 1\nsinks_without_arrival 0\n")
    with open(os.path.join(session, "status"), "w") as status:
        status.write("0\n")
print(f"arrivals: {out}{', bank 2 half 1 off plan' if off_plan else ''}")
