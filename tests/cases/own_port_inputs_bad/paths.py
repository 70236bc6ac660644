#!/usr/bin/env python3
# ============================================================================
# paths.py : cell-bus input paths with one input over its budget
# ============================================================================
"""Usage: python3 tests/cases/own_port_inputs_bad/paths.py OUT_DIR [--late]

Writes a session of 12 inputs whose partition side is 150 to 205 ps at SS.
With --late, deq_data[7] carries three hold cells of 40 ps more each and
its partition side becomes 325 ps against 277.8.
"""

import os
import sys

out = sys.argv[1]
late = "--late" in sys.argv[2:]
os.makedirs(out, exist_ok=True)
ports = ["enq_ready", "deq_valid", "deq_last", "cyc_rx_start"] + [f"deq_data[{index}]" for index in range(8)]

with open(os.path.join(out, "inputs.csv"), "w") as table:
    table.write("port,pin_ps,end_ps,setup_ps,slack_ps,hold_cells,hold_ps,pin_hold_ps,endpoint\n")
    for index, port in enumerate(ports):
        pin = 1096.0
        hold_cells, hold = 1, 68.0
        end = pin + 130.0 + 5.0 * index
        if late and port == "deq_data[7]":
            hold_cells, hold = 4, 188.0
            end += 120.0
        setup = 20.0
        slack = 1111.0 + 222.0 - 33.4 - setup - end
        table.write(f"{port},{pin:.2f},{end:.2f},{setup:.2f},{slack:.2f},{hold_cells},{hold:.2f},0.00,"
                    f"capture[{index}]$_DFF_P_/D\n")
with open(os.path.join(out, "summary.txt"), "w") as summary:
    summary.write(f"inputs {len(ports)}\nunconstrained 0\n")
with open(os.path.join(out, "status"), "w") as status:
    status.write("0\n")
print(f"paths: {out}{', deq_data[7] over its budget' if late else ''}")
