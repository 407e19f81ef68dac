#!/usr/bin/env python3
"""Change of the Liberty view arcs against an earlier release, by port bus and check."""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import view_timing  # noqa: E402

THRESHOLD_PS = 5.0


def arcs(folder, corner):
    block = view_timing.read_side(f"{folder}/block_{corner}.tsv")
    view = view_timing.read_side(f"{folder}/view_{corner}.tsv")
    rows, _ = view_timing.compare(corner, block, view)
    return {(row["port"], row["check"], row["edge"]): row["view"] for row in rows}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: view_arcs_change.py EARLIER_VIEW_TIMING_DIR VIEW_TIMING_DIR")
    for corner in ("ss", "ff"):
        earlier = arcs(sys.argv[1], corner)
        current = arcs(sys.argv[2], corner)
        missing = sorted(set(earlier) ^ set(current))
        if missing:
            sys.exit(f"{corner}: arcs in one run only: {missing[:5]}")
        buses = collections.defaultdict(list)
        for key, value in current.items():
            port, check, _ = key
            buses[re.sub(r"\[\d+\]", "[]", port), check].append(value - earlier[key])
        print(f"{corner}: bus, check, arcs, arcs moved by more than {THRESHOLD_PS:.0f} ps, change in ps")
        for (bus, check), changes in sorted(buses.items()):
            moved = sum(abs(change) > THRESHOLD_PS for change in changes)
            print(f"  {bus:16s} {check:6s} {len(changes):4d} {moved:4d}   {min(changes):+6.1f} to {max(changes):+6.1f}")


if __name__ == "__main__":
    main()
