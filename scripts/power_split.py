#!/usr/bin/env python3
"""Power of the sign-off workload by part, by unit and by cell, from the instance report."""
import argparse
import collections
import re
import sys

MACRO_MW = 4.0


def part_of(instance, cell):
    if cell.startswith("fakeram"):
        return "capture RAMs (Liberty)"
    if cell.startswith("fakeregfile"):
        return "lane banks (Liberty)"
    if cell.startswith(("SDF", "DFF")):
        return "flip-flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith(("clkbuf", "clkload", "macro_clock_buffer")):
        return "clock buffers"
    return "other cells"


def unit_of(instance):
    name = instance.replace("\\", "")
    match = re.match(r"(lanes\[\d+\]\.u_mac_lane)(\.u_bank)?", name)
    if match:
        return "mac_lane" + (" bank" if match.group(2) else "")
    head = name.split(".")[0]
    if "." not in name:
        return "tree and repair buffers" if re.match(r"(clkbuf|clkload|hold|rebuffer|split|input|output|wire|place|max_|macro_clock|TAP|FILLER)", name) else "top level"
    return head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--cells", type=int, default=12, help="number of cells to list")
    args = parser.parse_args()

    parts = collections.Counter()
    units = collections.Counter()
    cells = collections.Counter()
    counts = collections.Counter()
    macros = 0
    with open(args.report) as report:
        header = report.readline().split()
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{args.report}: unexpected header {header}")
        total_column = header.index("total_w")
        for line in report:
            fields = line.split()
            if len(fields) != len(header):
                sys.exit(f"{args.report}: unparsed line {line.strip()}")
            instance, cell, milliwatts = fields[0], fields[1], float(fields[total_column]) * 1e3
            if cell.startswith("fake"):
                macros += 1
            parts[part_of(instance, cell)] += milliwatts
            units[unit_of(instance)] += milliwatts
            cells[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += milliwatts
            counts[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1

    parts["SRAMs at 4 mW each"] = MACRO_MW * macros
    total = sum(parts.values())
    print(f"total {total:.1f} mW, {macros} SRAMs")
    print("\npart")
    for name, value in parts.most_common():
        print(f"  {name:28s} {value:7.2f} mW")
    print("\nunit (Liberty power, SRAMs included)")
    for name, value in units.most_common():
        print(f"  {name:28s} {value:7.2f} mW")
    print("\ncell")
    for name, value in cells.most_common(args.cells):
        print(f"  {name:28s} {value:7.2f} mW  {counts[name]:6d} cells")


if __name__ == "__main__":
    main()
