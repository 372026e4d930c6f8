#!/usr/bin/env python3
"""Check that the abstract LEF's pins match the routed DEF's pins."""

import re
import sys


def read_def_pins(path):
    """Pin shapes of a DEF in database units, relative to the die's corner."""
    pins = {}
    units = None
    die = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS"):
                break
        else:
            raise SystemExit(f"LEF PINS FAIL: no PINS section in {path}")

        text = []
        for line in lines:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise SystemExit(f"LEF PINS FAIL: PINS section of {path} has no end")

    if units is None or die is None:
        raise SystemExit(f"LEF PINS FAIL: no units or die area in {path}")

    for entry in " ".join(text).split(" ;"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit(f"LEF PINS FAIL: unparsed DEF pin entry: {entry.strip()[:80]}")
        name = words[1]
        shapes = set()
        layer_shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT":
                layer_shapes = []
            elif word == "LAYER":
                layer = words[index + 1]
                x0, y0, x1, y1 = (int(words[index + k]) for k in (3, 4, 7, 8))
                layer_shapes.append((layer, x0, y0, x1, y1))
                index += 9
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
                for layer, x0, y0, x1, y1 in layer_shapes:
                    shapes.add((layer,) + place(x0, y0, x1, y1, x - die[0], y - die[1], orient))
                index += 6
                continue
            index += 1
        if not shapes:
            raise SystemExit(f"LEF PINS FAIL: DEF pin {name} has no placed shape")
        pins[name] = shapes
    return units, die, pins


def place(x0, y0, x1, y1, x, y, orient):
    corners = {
        "N": lambda px, py: (px, py),
        "S": lambda px, py: (-px, -py),
        "FN": lambda px, py: (-px, py),
        "FS": lambda px, py: (px, -py),
        "W": lambda px, py: (-py, px),
        "E": lambda px, py: (py, -px),
        "FW": lambda px, py: (py, px),
        "FE": lambda px, py: (-py, -px),
    }[orient]
    ax, ay = corners(x0, y0)
    bx, by = corners(x1, y1)
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def read_lef_pins(path, units):
    """Pin shapes of the block's LEF macro in database units."""
    pins = {}
    size = None
    name = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = set()
            elif words[0] == "LAYER" and name is not None:
                layer = words[1]
            elif words[0] == "RECT" and name is not None:
                if layer is None:
                    raise SystemExit(f"LEF PINS FAIL: {path}:{number} rectangle before a layer")
                values = [round(float(value) * units) for value in words[1:5]]
                pins[name].add((layer,) + tuple(values))
            elif words[0] in ("POLYGON", "VIA") and name is not None:
                raise SystemExit(f"LEF PINS FAIL: {path}:{number} unparsed pin shape {words[0]}")
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                layer = None
    if size is None:
        raise SystemExit(f"LEF PINS FAIL: no macro SIZE in {path}")
    return size, pins


def describe(shape, units):
    layer, *box = shape
    return layer + " " + " ".join(f"{value / units:g}" for value in box)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_lef_pins.py ROUTED.def ABSTRACT.lef")
    def_path, lef_path = sys.argv[1:]
    units, die, def_pins = read_def_pins(def_path)
    size, lef_pins = read_lef_pins(lef_path, units)

    faults = []
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        faults.append(f"macro size {size} differs from the die {die_size}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the LEF only")
    for name in sorted(set(def_pins) & set(lef_pins)):
        missing = def_pins[name] - lef_pins[name]
        extra = lef_pins[name] - def_pins[name]
        for shape in sorted(missing):
            faults.append(f"{name}: DEF shape {describe(shape, units)} not in the LEF")
        for shape in sorted(extra):
            faults.append(f"{name}: LEF shape {describe(shape, units)} not in the DEF")

    shapes = sum(len(shapes) for shapes in def_pins.values())
    layers = sorted({shape[0] for shapes in def_pins.values() for shape in shapes})
    print(f"FIGURE lef_pins {len(lef_pins)} def_pins {len(def_pins)} shapes {shapes} layers {' '.join(layers)}")
    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"LEF PINS FAIL: {len(faults)} differences between {lef_path} and {def_path}")
        sys.exit(1)
    print("LEF PINS PASS: every pin has the same name, layer and shapes in the LEF and the DEF")


if __name__ == "__main__":
    main()
