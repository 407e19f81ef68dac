#!/usr/bin/env python3
"""Copy a Liberty view of quarto_ace with the late clock-to-output of coef_valid 30 ps slower.

The late arc is the rising_edge group without an sdf_cond. Its cell_rise and cell_fall
tables get 30 ps on every entry, so view-timing must report coef_valid as off.
"""

import re
import sys

SHIFT_PS = 30.0

lines = sys.stdin.read().split("\n")
pin = None
late = False
edited = 0
for number, line in enumerate(lines):
    found = re.match(r'\s*pin\("([^"]+)"\)', line)
    if found:
        pin = found.group(1)
    if pin != "coef_valid":
        continue
    if re.match(r"\s*timing\(\)", line):
        late = True
    if "sdf_cond" in line:
        late = False
    if late and re.match(r"\s*cell_(rise|fall)\(", line):
        row = number + 1
        while True:
            lines[row] = re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group()) + SHIFT_PS:.2f}", lines[row])
            if ");" in lines[row]:
                break
            row += 1
        edited += 1

if edited != 2:
    sys.exit(f"expected the late cell_rise and cell_fall of coef_valid, edited {edited} tables")
sys.stdout.write("\n".join(lines))
