#!/usr/bin/env python3
"""Scale the coupling to the M7 trunk nets of an extracted SPEF for late and early paths, and
report the share of each victim's capacitance that couples to the trunk."""

import argparse
import re
import sys

FEMTOFARADS = {"PF": 1000.0, "FF": 1.0}


class SpefError(Exception):
    pass


def net_of(node):
    return node.split(":")[0]


def couples(node, other, trunk_ids):
    """Whether a capacitor joins a trunk net to a block net."""
    return other is not None and (net_of(node) in trunk_ids) != (net_of(other) in trunk_ids)


def number(text, line_number):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"line {line_number}: '{text}' is not a number") from None


def parse_section(lines, first):
    """Return the net, its stated total and its capacitors as (offset, node, other node or None, value)."""
    header = lines[0].split()
    if len(header) != 3:
        raise SpefError(f"line {first}: unparsed net header")
    net = header[1]
    total = number(header[2], first)
    caps = []
    part = None
    for offset, line in enumerate(lines[1:], 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END") and len(fields) == 1:
            part = fields[0]
        elif part == "*CONN" and fields[0] in ("*P", "*I") and len(fields) >= 3:
            pass
        elif part == "*CAP" and len(fields) in (3, 4) and fields[0].isdigit():
            other = fields[2] if len(fields) == 4 else None
            caps.append((offset, fields[1], other, number(fields[-1], first + offset)))
        elif part == "*RES" and len(fields) == 4 and fields[0].isdigit():
            number(fields[3], first + offset)
        else:
            raise SpefError(f"line {first + offset}: unparsed line in the section of {net}")
    if part != "*END":
        raise SpefError(f"line {first}: the section of {net} has no *END")
    return net, total, caps


def scaled(lines, net, total, caps, trunk_ids, factor):
    result = list(lines)
    delta = 0.0
    for offset, node, other, value in caps:
        if couples(node, other, trunk_ids):
            index = lines[offset].split()[0]
            result[offset] = f"{index} {node} {other} {value * factor:.6g}\n"
            delta += value * (factor - 1.0)
    result[0] = f"*D_NET {net} {total + delta:.6g}\n"
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--trunk", default="trunk_", help="name prefix of the trunk nets")
    parser.add_argument("--expect", type=int, required=True, help="number of trunk nets")
    parser.add_argument("--miller", type=float, default=2.0)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--victims", required=True, help="net name and trunk coupling in fF")
    parser.add_argument("--noise", help="report the coupled share of each victim, into this file")
    parser.add_argument("--levels", default="0.1,0.2", help="shares counted in the noise report")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    try:
        return run(args)
    except SpefError as error:
        print(f"trunk_spef: {args.spef}: {error}")
        return 1


def run(args):
    pattern = re.compile(re.escape(args.trunk) + r"\d+$")
    names = {}
    trunk_ids = set()
    coupled = {}
    totals = {}
    trunk_side = 0.0
    unit = None
    header = True
    nets = 0
    late = open(args.late, "w")
    early = open(args.early, "w")
    with open(args.spef) as spef:
        in_map = False
        section = None
        for line_number, line in enumerate(spef, 1):
            if section is not None:
                section.append(line)
                if line.startswith("*END"):
                    net, total, caps = parse_section(section, start)
                    nets += 1
                    # A trunk net has no pins, and its empty *CONN is a syntax error to the
                    # timer, so its section is dropped. Each victim keeps the coupling in its own.
                    if net in trunk_ids:
                        trunk_side += sum(value for _, node, other, value in caps
                                          if couples(node, other, trunk_ids))
                        section = None
                        continue
                    trunk = sum(value for _, node, other, value in caps if couples(node, other, trunk_ids))
                    wire = sum(value for _, _, _, value in caps)
                    if abs(wire - total) > 0.01 * total + 1e-6:
                        raise SpefError(f"line {start}: {net} states {total:g} but its capacitors add to {wire:g}")
                    if trunk > 0.0:
                        coupled[net] = trunk
                        totals[net] = wire
                    late.writelines(scaled(section, net, total, caps, trunk_ids, args.miller))
                    early.writelines(scaled(section, net, total, caps, trunk_ids, 0.0))
                    section = None
                continue
            fields = line.split()
            if line.startswith("*D_NET"):
                section = [line]
                start = line_number
                header = False
                continue
            if not fields:
                pass
            elif not header:
                raise SpefError(f"line {line_number}: unparsed line between nets")
            elif fields[0] == "*C_UNIT":
                if len(fields) != 3 or fields[2].upper() not in FEMTOFARADS:
                    raise SpefError(f"line {line_number}: unknown capacitance unit")
                unit = number(fields[1], line_number) * FEMTOFARADS[fields[2].upper()]
            elif fields[0] == "*NAME_MAP":
                in_map = True
            elif in_map and len(fields) == 2 and fields[0][1:].isdigit():
                key, name = fields
                names[key] = re.sub(r"\\(.)", r"\1", name)
                if pattern.match(name):
                    trunk_ids.add(key)
            elif fields[0].startswith("*"):
                in_map = False
            elif len(fields) != 2:
                raise SpefError(f"line {line_number}: unparsed header line")
            late.write(line)
            early.write(line)
    late.close()
    early.close()

    if section is not None:
        raise SpefError(f"ends inside the section that starts on line {start}")
    if unit is None:
        raise SpefError("no *C_UNIT")
    if not nets:
        raise SpefError("no net sections")
    with open(args.victims, "w") as victims:
        for net, value in sorted(coupled.items(), key=lambda item: -item[1]):
            victims.write(f"{{{names.get(net, net)}}} {value * unit:.4f}\n")
    print(f"trunk nets: {len(trunk_ids)}")
    if len(trunk_ids) != args.expect:
        print(f"trunk_spef: expected {args.expect} trunk nets, found {len(trunk_ids)}")
        return 1
    if not trunk_ids:
        return 0
    if not coupled:
        print("trunk_spef: no net couples to the trunk")
        return 1

    # both sides of each trunk coupling must be listed, or the victims' totals are short
    total = sum(coupled.values())
    if abs(total - trunk_side) > 0.01 * total:
        print(f"trunk_spef: the victims list {total * unit:.1f} fF of trunk coupling and the trunk "
              f"{trunk_side * unit:.1f} fF")
        return 1
    if args.noise is None:
        return 0

    # victims, by coupling
    print(f"nets coupled to the trunk: {len(coupled)}, {total * unit:.1f} fF in all, "
          f"scaled by {args.miller:g} late and 0 early")
    for net, value in sorted(coupled.items(), key=lambda item: -item[1])[: args.top]:
        print(f"  {names.get(net, net)} {value * unit:.2f} fF")

    # victims, by the share of their capacitance that couples to the trunk
    shares = sorted(((coupled[net] / totals[net], net) for net in coupled), reverse=True)
    with open(args.noise, "w") as noise:
        noise.write("net trunk_fF total_fF share\n")
        for share, net in shares:
            noise.write(f"{names.get(net, net)} {coupled[net] * unit:.4f} {totals[net] * unit:.4f} {share:.4f}\n")
    share, net = shares[0]
    print(f"noise: worst victim {names.get(net, net)}, {coupled[net] * unit:.2f} fF to the trunk "
          f"of {totals[net] * unit:.2f} fF, {share:.1%}")
    levels = [float(level) for level in args.levels.split(",")]
    counts = [f"{sum(1 for value, _ in shares if value > level)} over {level:.0%}" for level in levels]
    print(f"noise: {len(shares)} victims, {', '.join(counts)}")
    for share, net in shares[: args.top]:
        print(f"  {names.get(net, net)} {coupled[net] * unit:.2f} of {totals[net] * unit:.2f} fF, {share:.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
