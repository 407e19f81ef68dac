#!/usr/bin/env python3

import re
import sys
from collections import Counter

reports = sys.argv[1]
netlist = sys.argv[2]
top = sys.argv[3]

area = {}
for line in open(f"{reports}/cells_flat.txt"):
    fields = line.split()
    if len(fields) == 3 and fields[0].isdigit() and fields[1] != "-" and fields[2] != "cells":
        area[fields[2]] = float(fields[1]) / int(fields[0])

modules = {}
name = None
for line in open(netlist):
    found = re.match(r"\s*module\s+([\w$\\.]+)", line)
    if found:
        name = found.group(1)
        modules[name] = []
        continue
    found = re.match(r"\s*([\w$\\.]+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
    if name and found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
        modules[name].append((found.group(1), found.group(2)))


def count(module):
    total = Counter()
    for cell, _ in modules[module]:
        if cell in modules:
            total += count(cell)
        else:
            total[cell] += 1
    return total


def row(label, cells):
    flops = sum(number for cell, number in cells.items() if cell.startswith("DFF"))
    slvt = sum(number for cell, number in cells.items() if cell.endswith("_SL"))
    macros = sum(number for cell, number in cells.items() if cell.startswith("fake"))
    logic = sum(cells.values()) - macros
    size = sum(area.get(cell, 0.0) * number for cell, number in cells.items() if not cell.startswith("fake"))
    share = 100.0 * slvt / logic if logic else 0.0
    print(f"{label:<34} {logic:>8} {size:>10.1f} {flops:>7} {share:>6.1f} {macros:>7}")


print(f"{'unit':<34} {'cells':>8} {'area um2':>10} {'flops':>7} {'SLVT %':>6} {'macros':>7}")
top_cells = Counter()
for cell, instance in modules[top]:
    if cell in modules:
        row(f"{instance.lstrip(chr(92))} ({cell})", count(cell))
    else:
        top_cells[cell] += 1
row("top level glue", top_cells)
row("total", count(top))
