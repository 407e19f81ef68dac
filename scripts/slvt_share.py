#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "genvar", "specify"}
BAD_INPUT = "tests/cases/check_slvt_share.v"


class NetlistError(Exception):
    pass


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*([#(;].*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        instances = Counter()
        # the header ends at the first semicolon
        for statement in body.split(";")[1:]:
            words = statement.split()
            if not words or words[0] in DECLARATIONS:
                continue
            if len(words) < 2 or "(" not in statement:
                raise NetlistError(f"{path}: unreadable statement in {name}: {' '.join(words[:6])}")
            instances[words[0]] += 1
        modules[name] = instances
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def count_cells(modules, top):
    cells = Counter()
    others = Counter()

    def walk(module, copies, depth):
        if depth > 64:
            raise NetlistError(f"hierarchy too deep at {module}")
        for kind, number in modules[module].items():
            if kind in modules:
                walk(kind, copies * number, depth + 1)
            elif CELL.match(kind):
                cells[kind] += copies * number
            else:
                others[kind] += copies * number

    walk(top, 1, 0)
    return cells, others


def share(path, limit, top=None):
    modules = read_modules(path)
    if top is None:
        used = {kind for instances in modules.values() for kind in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: top module unclear ({', '.join(tops) or 'none'})")
        top = tops[0]
    cells, others = count_cells(modules, top)

    by_vt = Counter()
    physical = 0
    for kind, number in cells.items():
        if PHYSICAL.match(kind):
            physical += number
        else:
            by_vt[CELL.match(kind).group(1)] += number
    total = sum(by_vt.values())
    if total == 0:
        raise NetlistError(f"{path}: no standard cells")

    print(f"{path} (top {top})")
    print(f"{'vt':<5} {'cells':>8} {'share':>7}")
    for vt in ("SL", "L", "R"):
        print(f"{vt:<5} {by_vt[vt]:>8} {100.0 * by_vt[vt] / total:>6.2f}%")
    print(f"{'all':<5} {total:>8}")
    print(f"not counted: {physical} tap, filler and decap cells, "
          f"{sum(others.values())} macro instances ({', '.join(sorted(others)) or 'none'})")
    slvt = 100.0 * by_vt["SL"] / total
    return slvt, slvt <= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="a gate netlist, or 'bad' for the over-limit test case")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    path = BAD_INPUT if arguments.netlist == "bad" else arguments.netlist
    try:
        slvt, passed = share(path, arguments.limit, arguments.top)
    except (NetlistError, OSError) as error:
        print(f"SLVT FAIL: {error}")
        return 1

    verdict = "PASS" if passed else "FAIL"
    print(f"SLVT {verdict}: {slvt:.2f}% of cells are SLVT, limit {arguments.limit:g}%")
    if arguments.netlist == "bad":
        if passed:
            print(f"SLVT BAD INPUT MISSED: {path}")
            return 1
        print(f"SLVT BAD INPUT CAUGHT: {path}")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
