#!/usr/bin/env python3
"""Scale the coupling to the M7 trunk nets of an extracted SPEF, for late and early paths."""

import argparse
import re
import sys


def net_of(node):
    return node.split(":")[0]


def scale_section(lines, trunk_ids, factor):
    """Return the section with its trunk couplings scaled, and the coupling per victim."""
    coupled = {}
    header = lines[0].split()
    net = header[1]
    in_caps = False
    delta = 0.0
    result = [None]
    for line in lines[1:]:
        fields = line.split()
        if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
            in_caps = fields[0] == "*CAP"
        elif in_caps and len(fields) == 4 and net not in trunk_ids:
            first, second = net_of(fields[1]), net_of(fields[2])
            if (first in trunk_ids) != (second in trunk_ids):
                value = float(fields[3])
                coupled[net] = coupled.get(net, 0.0) + value
                delta += value * (factor - 1.0)
                line = f"{fields[0]} {fields[1]} {fields[2]} {value * factor:.6g}\n"
        result.append(line)
    total = float(header[2]) + delta
    result[0] = f"*D_NET {net} {total:.6g}\n"
    return result, coupled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--trunk", default="trunk_", help="name prefix of the trunk nets")
    parser.add_argument("--expect", type=int, required=True, help="number of trunk nets")
    parser.add_argument("--miller", type=float, default=2.0)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--victims", required=True, help="net name and trunk coupling in fF")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    pattern = re.compile(re.escape(args.trunk) + r"\d+$")
    names = {}
    trunk_ids = set()
    coupled = {}
    late = open(args.late, "w")
    early = open(args.early, "w")
    with open(args.spef) as spef:
        in_map = False
        section = None
        for line in spef:
            if section is not None:
                section.append(line)
                if line.startswith("*END"):
                    # A trunk net has no pins, and its empty *CONN is a syntax error to the
                    # timer, so its section is dropped. Each victim keeps the coupling in its own.
                    if section[0].split()[1] in trunk_ids:
                        section = None
                        continue
                    lines, found = scale_section(section, trunk_ids, args.miller)
                    late.writelines(lines)
                    early.writelines(scale_section(section, trunk_ids, 0.0)[0])
                    coupled.update(found)
                    section = None
                continue
            if line.startswith("*D_NET"):
                section = [line]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = re.sub(r"\\(.)", r"\1", name)
                if pattern.match(name):
                    trunk_ids.add(key)
            elif in_map and line.strip():
                in_map = False
            late.write(line)
            early.write(line)
    late.close()
    early.close()

    if section is not None:
        print(f"trunk_spef: {args.spef} ends inside a net section")
        return 1
    with open(args.victims, "w") as victims:
        for net, value in sorted(coupled.items(), key=lambda item: -item[1]):
            victims.write(f"{{{names.get(net, net)}}} {value * 1000:.4f}\n")
    print(f"trunk nets: {len(trunk_ids)}")
    if len(trunk_ids) != args.expect:
        print(f"trunk_spef: expected {args.expect} trunk nets, found {len(trunk_ids)}")
        return 1
    if not trunk_ids:
        return 0
    if not coupled:
        print("trunk_spef: no net couples to the trunk")
        return 1

    # victims, in pF as in the SPEF
    total = sum(coupled.values())
    print(f"nets coupled to the trunk: {len(coupled)}, {total * 1000:.1f} fF in all, "
          f"scaled by {args.miller:g} late and 0 early")
    for net, value in sorted(coupled.items(), key=lambda item: -item[1])[: args.top]:
        print(f"  {names.get(net, net)} {value * 1000:.2f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
