#!/usr/bin/env python3
# ============================================================================
# block_m6.py : a partition abstract with M6 blocked whole
# ============================================================================
"""Usage: python3 tests/cases/own_geometry_bad/block_m6.py LEF_IN LEF_OUT

Adds one M6 obstruction over the whole cqf_port macro, so no M6 track is
left to the top.
"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
size = re.search(r"MACRO cqf_port\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S)
obstruction = re.search(r"MACRO cqf_port\b.*?\n(\s*)OBS\b", text, re.S)
if size is None or obstruction is None:
    sys.exit(f"block_m6: no cqf_port macro with SIZE and OBS in {source}")
width, height = size.groups()
indent = obstruction.group(1)
insert = f"{indent}  LAYER M6 ;\n{indent}    RECT 0 0 {width} {height} ;\n"
position = obstruction.end()
position = text.index("\n", position) + 1
open(target, "w").write(text[:position] + insert + text[position:])
print(f"block_m6: M6 blocked over {width} x {height} um in {target}")
