#!/usr/bin/env python3
# ============================================================================
# drop_nets.py : a partition SPEF with every tenth net left out
# ============================================================================
"""Usage: python3 tests/cases/own_flat_timing_bad/drop_nets.py SPEF_IN SPEF_OUT

Nets that reach a port stay, so that the SPEF can still be stitched to the
top's. Flat timing must then find unannotated drivers in every copy.
"""

import sys

source, target = sys.argv[1:3]
nets = dropped = 0
net = None
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*D_NET"):
            net = [line]
            continue
        if net is None:
            out.write(line)
            continue
        net.append(line)
        if line.startswith("*END"):
            nets += 1
            internal = not any(entry.startswith("*P ") for entry in net)
            if internal and nets % 10 == 0:
                dropped += 1
            else:
                out.writelines(net)
            net = None
if dropped == 0:
    sys.exit(f"drop_nets: no internal net to leave out in {source}")
print(f"drop_nets: {dropped} of {nets} nets left out of {target}")
