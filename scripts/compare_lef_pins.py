#!/usr/bin/env python3
"""Compare the outline and every pin of two abstract LEFs: order, direction, use, layers and shapes."""
import sys


def read_macro(path):
    size = None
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
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None
    if size is None or not pins:
        sys.exit(f"LEF PINS FAIL: {path} has no SIZE or no PIN")
    return size, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef_pins.py REFERENCE.lef NEW.lef")
    reference_size, reference_pins = read_macro(sys.argv[1])
    new_size, new_pins = read_macro(sys.argv[2])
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
    print(f"reference {sys.argv[1]}: {len(reference_pins)} pins, outline {reference_size[0]} x {reference_size[1]} um")
    print(f"new {sys.argv[2]}: {len(new_pins)} pins, {shapes} shapes on {', '.join(layers)}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"LEF PINS FAIL: {len(faults)} differences")
        sys.exit(1)
    print("LEF PINS PASS: outline, pin order, direction, use, layers and shapes are identical")


if __name__ == "__main__":
    main()
