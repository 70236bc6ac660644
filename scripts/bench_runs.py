#!/usr/bin/env python3
# ============================================================================
# bench_runs.py : every run of the top's testbench
# ============================================================================
"""Usage: bench_runs.py DESIGN_JSON SIGNOFF_TOML

Prints the bench's plusargs from DESIGN_JSON, then those of every
[[extra_bench]] of SIGNOFF_TOML whose top is the same bench.
"""

import json
import sys
import tomllib

design = json.load(open(sys.argv[1]))
with open(sys.argv[2], "rb") as handle:
    config = tomllib.load(handle)

bench = design["bench"]
runs = list(bench["plusargs"])
for extra in config.get("extra_bench", []):
    if extra["top"] == bench["top"]:
        runs += extra["plusargs"]
print(" ".join(runs))
