#!/usr/bin/env python3
"""Compare the outline and every pin of two abstract LEFs: order, direction, use, layers and shapes."""
import math
import sys

EDGES = ("west", "east", "south", "north")
SUPPLY = ("POWER", "GROUND")


def read_macro(path):
    size = None
    origin = ("0", "0")
    units = 1000
    pins = []
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "ORIGIN" and len(words) > 2:
                origin = (words[1], words[2])
            elif words[0] == "DATABASE" and len(words) > 2:
                units = round(float(words[2]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "unread": []}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
            elif pin is not None and words[0] in ("POLYGON", "PATH", "VIA"):
                pin["unread"].append(words[0])
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None
    if size is None or not pins:
        sys.exit(f"LEF PINS FAIL: {path} has no SIZE or no PIN")
    return {"size": size, "origin": origin, "units": units, "pins": pins}


def compare_exact(reference_path, new_path):
    reference_macro = read_macro(reference_path)
    new_macro = read_macro(new_path)
    reference_size, reference_pins = reference_macro["size"], reference_macro["pins"]
    new_size, new_pins = new_macro["size"], new_macro["pins"]
    faults = []
    if reference_size != new_size:
        faults.append(f"outline {new_size[0]} x {new_size[1]} against {reference_size[0]} x {reference_size[1]}")
    if [pin["name"] for pin in reference_pins] != [pin["name"] for pin in new_pins]:
        faults.append("pin names or order differ")
    for reference, new in zip(reference_pins, new_pins):
        for key in ("name", "direction", "use"):
            if reference[key] != new[key]:
                faults.append(f"pin {reference['name']}: {key} changed ({new[key]} against {reference[key]})")
        if reference["shapes"] != new["shapes"]:
            lost = [shape for shape in reference["shapes"] if shape not in new["shapes"]]
            added = [shape for shape in new["shapes"] if shape not in reference["shapes"]]
            faults.append(f"pin {reference['name']}: shapes changed, {len(lost)} of {len(reference['shapes'])} gone"
                          f" (first {lost[:2]}), {len(added)} new (first {added[:2]})")
    layers = sorted({layer for pin in new_pins for layer, _ in pin["shapes"]})
    shapes = sum(len(pin["shapes"]) for pin in new_pins)
    print(f"reference {reference_path}: {len(reference_pins)} pins, outline {reference_size[0]} x {reference_size[1]} um")
    print(f"new {new_path}: {len(new_pins)} pins, {shapes} shapes on {', '.join(layers)}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"LEF PINS FAIL: {len(faults)} differences")
        sys.exit(1)
    print("LEF PINS PASS: outline, pin order, direction, use, layers and shapes are identical")


def microns(value, grid):
    return f"{value / grid:g}"


def place_pins(macro, grid, label, faults):
    left = -round(float(macro["origin"][0]) * grid)
    bottom = -round(float(macro["origin"][1]) * grid)
    right = left + round(float(macro["size"][0]) * grid)
    top = bottom + round(float(macro["size"][1]) * grid)
    placed = {}
    for pin in macro["pins"]:
        name = pin["name"]
        if name in placed:
            faults.append(f"pin {name}: defined twice in the {label}")
            continue
        for kind in sorted(set(pin["unread"])):
            faults.append(f"pin {name}: {kind} shapes in the {label} are not compared")
        rects = []
        for layer, corners in pin["shapes"]:
            if len(corners) != 4:
                faults.append(f"pin {name}: unreadable RECT in the {label}")
                continue
            x1, y1, x2, y2 = (round(value * grid) for value in corners)
            rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if not rects:
            faults.append(f"pin {name}: no shapes in the {label}")
            continue
        entry = {"layers": sorted({rect[0] for rect in rects}), "edge": None, "along": None,
                 "sizes": sorted((layer, x2 - x1, y2 - y1) for layer, x1, y1, x2, y2 in rects),
                 "widths": {}, "counts": {},
                 "center": ((min(r[1] for r in rects) + max(r[3] for r in rects)) / 2,
                            (min(r[2] for r in rects) + max(r[4] for r in rects)) / 2)}
        placed[name] = entry

        # straps may run past the outline and cross two edges, so only their widths count
        if pin["use"] in SUPPLY:
            for layer, x1, y1, x2, y2 in rects:
                entry["widths"].setdefault(layer, set()).add(min(x2 - x1, y2 - y1))
                entry["counts"][layer] = entry["counts"].get(layer, 0) + 1
            continue

        touching = {}
        for layer, x1, y1, x2, y2 in rects:
            if x1 < left or y1 < bottom or x2 > right or y2 > top:
                faults.append(f"pin {name}: shape outside the outline in the {label}")
            for edge, touches, along in (("west", x1 <= left, (y1 + y2) / 2), ("east", x2 >= right, (y1 + y2) / 2),
                                         ("south", y1 <= bottom, (x1 + x2) / 2), ("north", y2 >= top, (x1 + x2) / 2)):
                if touches:
                    touching[edge] = min(along, touching.get(edge, along))
        if not touching:
            faults.append(f"pin {name}: touches no edge of the outline in the {label}")
        elif len(touching) > 1:
            faults.append(f"pin {name}: touches the {' and '.join(sorted(touching))} edges in the {label}")
        else:
            (entry["edge"], entry["along"]), = touching.items()
    return placed


def compare_positions(reference_path, new_path):
    reference_macro = read_macro(reference_path)
    new_macro = read_macro(new_path)
    grid = max(reference_macro["units"], new_macro["units"])
    faults = []
    reference = place_pins(reference_macro, grid, "reference", faults)
    new = place_pins(new_macro, grid, "new LEF", faults)
    reference_pins = {pin["name"]: pin for pin in reference_macro["pins"]}
    new_pins = {pin["name"]: pin for pin in new_macro["pins"]}

    # names, direction and use
    missing = [name for name in reference_pins if name not in new_pins]
    added = [name for name in new_pins if name not in reference_pins]
    if missing:
        faults.append(f"{len(missing)} pins missing from the new LEF (first {', '.join(missing[:4])})")
    if added:
        faults.append(f"{len(added)} pins not in the reference (first {', '.join(added[:4])})")
    common = [name for name in reference_pins if name in new_pins]
    for name in common:
        for key in ("direction", "use"):
            if reference_pins[name][key] != new_pins[name][key]:
                faults.append(f"pin {name}: {key} changed ({new_pins[name][key]} against {reference_pins[name][key]})")
    common = [name for name in common if name in reference and name in new]
    signals = [name for name in common if reference_pins[name]["use"] not in SUPPLY]
    supplies = [name for name in common if reference_pins[name]["use"] in SUPPLY]

    # edge, layers and shape sizes of each signal pin
    for name in signals:
        was, now = reference[name], new[name]
        if was["edge"] and now["edge"] and was["edge"] != now["edge"]:
            faults.append(f"pin {name}: edge changed ({now['edge']} against {was['edge']})")
        if was["layers"] != now["layers"]:
            faults.append(f"pin {name}: layers changed ({', '.join(now['layers'])} against {', '.join(was['layers'])})")
        elif was["sizes"] != now["sizes"]:
            sizes = [", ".join(f"{layer} {microns(width, grid)} x {microns(height, grid)}"
                               for layer, width, height in entry["sizes"]) for entry in (now, was)]
            faults.append(f"pin {name}: shape sizes changed ({sizes[0]} against {sizes[1]})")

    # order along each edge, over the pins that stayed on it
    for edge in EDGES:
        kept = [name for name in signals if reference[name]["edge"] == edge and new[name]["edge"] == edge]
        sequences = [[name for _, name in sorted((placed[name]["along"], name) for name in kept)]
                     for placed in (reference, new)]
        if sequences[0] != sequences[1]:
            first = next(index for index, pair in enumerate(zip(*sequences)) if pair[0] != pair[1])
            faults.append(f"{edge} edge: order changed at pin {first + 1} of {len(kept)}"
                          f" ({', '.join(sequences[1][first:first + 2])} against {', '.join(sequences[0][first:first + 2])})")

    # strap layers and widths of the supplies
    for name in supplies:
        was, now = reference[name], new[name]
        if was["layers"] != now["layers"]:
            faults.append(f"pin {name}: layers changed ({', '.join(now['layers'])} against {', '.join(was['layers'])})")
            continue
        for layer in was["layers"]:
            if was["widths"][layer] != now["widths"][layer]:
                widths = [", ".join(microns(width, grid) for width in sorted(entry["widths"][layer])) for entry in (now, was)]
                faults.append(f"pin {name}: {layer} width changed ({widths[0]} against {widths[1]} um)")

    # summary
    def outline(macro):
        return f"outline {macro['size'][0]} x {macro['size'][1]} um"

    print(f"reference {reference_path}: {len(reference_pins)} pins, {outline(reference_macro)}")
    print(f"new {new_path}: {len(new_pins)} pins, {outline(new_macro)}")
    for edge in EDGES:
        counts = []
        for placed in (new, reference):
            names = [name for name in placed if placed[name]["edge"] == edge]
            layers = sorted({layer for name in names for layer in placed[name]["layers"]})
            counts.append(f"{len(names)} pins on {', '.join(layers) or 'no layer'}")
        print(f"  {edge} edge: {counts[0]} (reference {counts[1]})")
    for name in supplies:
        counts = [", ".join(f"{layer} {entry['counts'][layer]}" for layer in entry["layers"])
                  for entry in (new[name], reference[name])]
        widths = ", ".join(f"{layer} {'/'.join(microns(width, grid) for width in sorted(new[name]['widths'][layer]))}"
                           for layer in new[name]["layers"])
        print(f"  {name} {new_pins[name]['use']}: shapes {counts[0]} (reference {counts[1]}), widths {widths} um")
    largest = (0.0, None, 0.0, 0.0)
    for name in signals:
        dx = new[name]["center"][0] - reference[name]["center"][0]
        dy = new[name]["center"][1] - reference[name]["center"][1]
        if math.hypot(dx, dy) > largest[0]:
            largest = (math.hypot(dx, dy), name, dx, dy)
    if largest[1]:
        print(f"  largest pin move: {largest[1]} by {microns(largest[0], grid)} um"
              f" (dx {microns(largest[2], grid)}, dy {microns(largest[3], grid)})")
    else:
        print("  largest pin move: 0 um")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"LEF PINS FAIL: {len(faults)} differences")
        sys.exit(1)
    moved = f"positions moved by up to {microns(largest[0], grid)} um" if largest[1] else "positions unchanged"
    print(f"LEF PINS PASS: names, direction, use, edges, order along each edge, layers and shape sizes agree, {moved}")


def main():
    arguments = sys.argv[1:]
    positions = "--positions-move" in arguments
    if positions:
        arguments.remove("--positions-move")
    if len(arguments) != 2:
        sys.exit("usage: compare_lef_pins.py [--positions-move] REFERENCE.lef NEW.lef")
    if positions:
        compare_positions(*arguments)
    else:
        compare_exact(*arguments)


if __name__ == "__main__":
    main()
