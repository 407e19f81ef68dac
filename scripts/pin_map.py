#!/usr/bin/env python3
"""Write the signal pins of an abstract LEF as put_pin lines for the floorplan."""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_map.py RELEASE.lef 'RELEASE NAME' > flow/pin_map.tcl")
    pins = []
    pin = None
    with open(sys.argv[1]) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = {"name": words[1], "use": None, "shapes": []}
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, [float(word) for word in words[1:5]]))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None

    print(f"# written by scripts/pin_map.py from the abstract LEF of {sys.argv[2]}")
    print("# pin, layer, centre x y and size w h in um, in the LEF's order")
    count = 0
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        name = pin["name"].replace("[", "\\[").replace("]", "\\]")
        print(f"put_pin {name} {layer} {(x1 + x2) / 2:.4f} {(y1 + y2) / 2:.4f} {x2 - x1:.3f} {y2 - y1:.3f}")
        count += 1
    print(f"# {count} pins", file=sys.stderr)


if __name__ == "__main__":
    main()
