#!/usr/bin/env python3
# ============================================================================
# sessions.py : top clock sessions with one slow clock edge at TT
# ============================================================================
"""Usage: python3 tests/cases/own_top_clocks_bad/sessions.py OUT_DIR [--slow-edge]

Writes the three corner sessions of top_clocks.tcl with every limit met.
With --slow-edge, one write data register's clock pin has a slew of 75 ps
at TT against 60.
"""

import os
import sys

out = sys.argv[1]
slow_edge = "--slow-edge" in sys.argv[2:]
header = "pin,cell,transition,early_ps,late_ps\n"
scale = {"slow": 1.0, "typical": 0.75, "fast": 0.6}


def row(pin, cell, arrival):
    return f"{pin},{cell},rise,{arrival * 0.95:.2f},{arrival * 1.05:.2f}\n"


for corner, factor in scale.items():
    folder = os.path.join(out, corner)
    os.makedirs(folder, exist_ok=True)
    registers = [f"u_buffer/write_data_q[{index}]$_DFFE_PP_/CLK" for index in range(200)]
    with open(os.path.join(folder, "core_clk_pins.csv"), "w") as pins:
        pins.write(header + row("core_clk", "port", 5.0))
        for copy in range(8):
            pins.write(row(f"u_port{copy}/core_clk", "cqf_port", 300.0 * factor))
    with open(os.path.join(folder, "core_clk_sinks.csv"), "w") as sinks:
        sinks.write(header)
        for index, pin in enumerate(registers):
            sinks.write(row(pin, "SDFHx1_ASAP7_75t_L", (525.0 + (index % 21) - 10) * factor))
        for bank in range(8):
            sinks.write(row(f"u_buffer/g_bank[{bank}].g_half[0].u_sram/u_macro/clk", "fakeram7_256x256",
                            445.0 * factor))
    with open(os.path.join(folder, "groups.csv"), "w") as groups:
        groups.write("pin,group\n")
        for index, pin in enumerate(registers):
            groups.write(f"{pin},core_clk_registers_{index % 2}\n")
    with open(os.path.join(folder, "slews.csv"), "w") as slews:
        slews.write("pin,clock,slew_ps\n")
        for index, pin in enumerate(registers):
            slew = 75.0 if slow_edge and corner == "typical" and index == 7 else 30.0 + index % 10
            slews.write(f"{pin},core_clk,{slew * (1.0 if corner == 'typical' else 1.3):.2f}\n")
    with open(os.path.join(folder, "port_registers.csv"), "w") as ports:
        ports.write("pin,kind\n")
        for index, pin in enumerate(registers[:40]):
            ports.write(f"{pin},{'port' if index < 10 else 'partition'}\n")
    with open(os.path.join(folder, "summary.txt"), "w") as summary:
        summary.write(f"corner {corner}\ncore_clk_sinks_without_arrival 0\nport_registers 10\npartition_registers 30\n")
    with open(os.path.join(folder, "status"), "w") as status:
        status.write("0\n")
print(f"sessions: {out}{', one slow edge at TT' if slow_edge else ''}")
