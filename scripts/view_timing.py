#!/usr/bin/env python3

import argparse
import os
import re
import sys

# Where the view is right it still differs from the block, because the port driver sees the
# view's pin capacitance in place of the extracted port net and because tables interpolate.
# That stays near 1 ps, and 5 ps is still below the 8 ps hold uncertainty.
TOLERANCE_PS = 5.0

GROUPS = [
    ("west capture inputs", True, ["cap_valid", "cap_first", "cap_id[]", "cap_basis_i[]", "cap_basis_q[]",
                                   "cap_target_i[]", "cap_target_q[]"]),
    ("west outputs", True, ["cap_req", "cap_job", "cap_req_id[]"]),
    ("east outputs", True, ["coef_valid", "coef_job", "coef_last", "coef_index[]", "coef_i[]", "coef_q[]"]),
    ("coef_ready", True, ["coef_ready"]),
    ("north inputs", True, ["reg_req", "reg_write", "reg_addr[]", "reg_wdata[]"]),
    ("north outputs", True, ["reg_ack", "reg_error", "reg_rdata[]"]),
    ("scan and test", True, ["scan_in[]", "scan_out[]", "scan_en", "test_mode"]),
    ("resets", False, ["core_rst_n", "reg_rst_n"]),
    ("clocks", False, ["core_clk", "reg_clk"]),
]
CHECKS = {"input": ("setup", "hold"), "output": ("late", "early")}


class TimingError(Exception):
    pass


# a name ending in [] stands for every bit of that bus
def matches(port, pattern):
    if pattern.endswith("[]"):
        return re.fullmatch(re.escape(pattern[:-2]) + r"\[\d+\]", port) is not None
    return port == pattern


def group_of(port):
    found = [name for name, _, patterns in GROUPS if any(matches(port, pattern) for pattern in patterns)]
    if len(found) != 1:
        raise TimingError(f"port {port} belongs to {len(found)} groups")
    return found[0]


def read_side(path):
    if not os.path.exists(path):
        raise TimingError(f"{path} is missing")
    side = {"ports": {}, "paths": {}, "clocks": {}, "bounded": set(), "references": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "port" and len(fields) == 4:
                    side["ports"][fields[1]] = {"direction": fields[2], "sram": fields[3] == "1"}
                elif kind == "path" and len(fields) == 12:
                    port, check, edge, clock = fields[1:5]
                    external, internal, slack, margin, driver = (float(value) for value in fields[5:10])
                    side["paths"][port, check, edge] = {
                        "clock": clock, "external": external, "internal": internal, "slack": slack,
                        "margin": margin, "driver": driver, "sram": fields[10] == "1", "other": fields[11]}
                elif kind == "clock" and len(fields) == 4:
                    side["clocks"][fields[1]] = (float(fields[2]), float(fields[3]))
                elif kind == "reference" and len(fields) == 5:
                    side["references"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                elif kind == "bounded" and len(fields) == 2:
                    side["bounded"].add(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise TimingError(f"{path}:{number}: unreadable line: {line.strip()}")
    if not side["paths"]:
        raise TimingError(f"{path} holds no path")
    return side


def compare(corner, block, view):
    """The view's and the block's arc for every port, check and edge, and the failures."""
    failures = []
    if set(block["ports"]) != set(view["ports"]):
        for port in sorted(set(block["ports"]) ^ set(view["ports"])):
            failures.append(f"{corner} {port}: only in the {'block' if port in block['ports'] else 'view'}")
    if block["bounded"] != view["bounded"]:
        failures.append(f"{corner}: max delay bounds on {sorted(block['bounded'])} in the block, "
                        f"{sorted(view['bounded'])} at the view")

    rows = []
    for port in sorted(set(block["ports"]) & set(view["ports"])):
        direction = block["ports"][port]["direction"]
        group = group_of(port)
        if direction != view["ports"][port]["direction"]:
            failures.append(f"{corner} {port}: {direction} in the block, {view['ports'][port]['direction']} in the view")
            continue
        if direction == "clock":
            continue
        budgeted = next(budget for name, budget, _ in GROUPS if name == group)
        for check in CHECKS[direction]:
            for edge in ("rise", "fall"):
                key = (port, check, edge)
                ours, theirs = block["paths"].get(key), view["paths"].get(key)
                if ours is None and theirs is None:
                    continue
                if ours is None or theirs is None:
                    failures.append(f"{corner} {port} {check} {edge}: "
                                    f"{'no path in the block' if ours is None else 'no arc in the view'}")
                    continue
                if check in ("setup", "hold"):
                    view_arc = theirs["margin"]
                    shift = theirs["internal"] - ours["internal"]
                    difference = -shift if check == "setup" else shift
                    block_arc = view_arc - difference
                    if check == "setup":
                        budget = theirs["internal"] - ours["external"]
                    else:
                        budget = ours["external"] - theirs["internal"]
                else:
                    if theirs["clock"] not in view["clocks"]:
                        raise TimingError(f"{corner}: no arrival of {theirs['clock']} at the view")
                    early, late = view["clocks"][theirs["clock"]]
                    pin = late if check == "late" else early
                    view_arc = theirs["internal"] - pin
                    block_arc = ours["internal"] - pin
                    difference = view_arc - block_arc
                    if check == "late":
                        budget = ours["external"] - theirs["internal"]
                    else:
                        budget = theirs["internal"] - ours["external"]
                estimate = block["ports"][port]["sram"] or ours["sram"]
                rows.append({"group": group, "port": port, "check": check, "edge": edge, "view": view_arc,
                             "block": block_arc, "difference": difference,
                             "budget": budget if budgeted else None,
                             "block_budget": ours["slack"] if budgeted else None, "estimate": estimate})

    # findings by group and check, each with its worst arc
    for name, _, _ in GROUPS:
        for check in ("setup", "hold", "late", "early"):
            selected = [row for row in rows if row["group"] == name and row["check"] == check]
            off = [row for row in selected if abs(row["difference"]) > TOLERANCE_PS]
            if off:
                worst = max(off, key=lambda row: abs(row["difference"]))
                failures.append(f"{corner} {name} {check}: {len(off)} of {len(selected)} arcs off by more than "
                                f"{TOLERANCE_PS:.1f} ps, worst {worst['port']} {worst['edge']}: view "
                                f"{worst['view']:.1f} ps, block {worst['block']:.1f} ps ({worst['difference']:+.1f})")
            short = [row for row in selected if row["budget"] is not None and row["budget"] < 0]
            if short:
                worst = min(short, key=lambda row: row["budget"])
                failures.append(f"{corner} {name} {check}: {len(short)} arcs with the budget miss the period, "
                                f"worst {worst['port']} {worst['edge']} by {-worst['budget']:.1f} ps")
    if not rows:
        failures.append(f"{corner}: no arc compared")
    return rows, failures


def summary(corner, rows, references):
    lines = [f"{corner}: arcs at the port in ps, view against block, and budget slack with the view arc and in the block"]
    for clock, (pin, early, late) in sorted(references.items()):
        lines.append(f"  budgets of {clock} count from {pin}, early {early:.1f} ps, late {late:.1f} ps")
    lines.append(f"  {'group':<20} {'check':<6} {'arcs':>4} {'view':>8} {'block':>8} {'worst diff':>10} "
                 f"{'view slack':>10} {'block slack':>11}  note")
    for name, _, _ in GROUPS:
        for check in ("setup", "hold", "late", "early"):
            selected = [row for row in rows if row["group"] == name and row["check"] == check]
            if not selected:
                continue
            pick = min if check == "early" else max
            view_arc = pick(row["view"] for row in selected)
            block_arc = pick(row["block"] for row in selected)
            worst = max((row["difference"] for row in selected), key=abs)
            slacks = []
            for key, width in (("budget", 10), ("block_budget", 11)):
                values = [row[key] for row in selected if row[key] is not None]
                slacks.append(f"{min(values):{width}.1f}" if values else f"{'-':>{width}}")
            note = "estimate (SRAM)" if any(row["estimate"] for row in selected) else ""
            lines.append(f"  {name:<20} {check:<6} {len(selected):>4} {view_arc:8.1f} {block_arc:8.1f} "
                         f"{worst:+10.1f} {slacks[0]} {slacks[1]}  {note}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block_dir", help="folder with block_CORNER.tsv")
    parser.add_argument("view_dir", nargs="?", help="folder with view_CORNER.tsv, the block's by default")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    arguments = parser.parse_args()
    view_dir = arguments.view_dir or arguments.block_dir

    failures = []
    try:
        for corner in arguments.corners:
            block = read_side(os.path.join(arguments.block_dir, f"block_{corner}.tsv"))
            view = read_side(os.path.join(view_dir, f"view_{corner}.tsv"))
            if not block["references"]:
                raise TimingError(f"{corner}: the block's budgets count from no register")
            rows, found = compare(corner, block, view)
            print("\n".join(summary(corner, rows, block["references"])))
            print()
            failures += found
    except TimingError as error:
        print(f"VIEW TIMING FAIL: {error}")
        return 1

    print(f"tolerance {TOLERANCE_PS:.1f} ps")
    for line in failures:
        print(f"  {line}")
    if failures:
        print(f"VIEW TIMING FAIL: {len(failures)} findings")
        return 1
    print("VIEW TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
