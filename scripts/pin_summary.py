#!/usr/bin/env python3
"""Counts the pins of a LEF macro or a DEF die by side and layer."""

import argparse
import re
import sys
from collections import defaultdict


def lef_pins(path, macro):
    pins = []
    size = None
    inside = False
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            pin["shapes"].append((layer, x1, y1, x2, y2))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pins.append(pin)
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if size is None:
        raise ValueError(f"no macro {macro} in {path}")
    return (0.0, 0.0, size[0], size[1]), pins


def def_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            raise ValueError(f"pin {name.group(1)} has no placement")
        if place.group(3) != "N":
            raise ValueError(f"pin {name.group(1)} is placed {place.group(3)}, only N is read")
        x0, y0 = float(place.group(1)) / units, float(place.group(2)) / units
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, x0 + float(x1) / units, y0 + float(y1) / units,
                           x0 + float(x2) / units, y0 + float(y2) / units))
        if not shapes:
            raise ValueError(f"pin {name.group(1)} has no shape")
        pins.append({"name": name.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    return tuple(die), pins


def side(box, shape):
    _, x1, y1, x2, y2 = shape
    gaps = {"west": x1 - box[0], "east": box[2] - x2, "south": y1 - box[1], "north": box[3] - y2}
    return min(gaps, key=gaps.get)


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description="pins of a LEF macro or a DEF by side and layer")
    parser.add_argument("file")
    parser.add_argument("--macro", help="macro of a LEF file")
    args = parser.parse_args()
    try:
        if args.file.endswith(".lef"):
            if not args.macro:
                raise ValueError("a LEF file needs --macro")
            box, pins = lef_pins(args.file, args.macro)
        else:
            box, pins = def_pins(args.file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"pin_summary: {error}", file=sys.stderr)
        return 1

    counts = defaultdict(int)
    groups = defaultdict(lambda: defaultdict(int))
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if not pin["shapes"]:
            print(f"pin_summary: signal pin {pin['name']} has no shape", file=sys.stderr)
            return 1
        shape = pin["shapes"][0]
        key = (side(box, shape), shape[0])
        counts[key] += 1
        groups[key][group(pin["name"])] += 1

    print(f"outline {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um")
    print(f"signal pins {sum(counts.values())}")
    for key in sorted(counts):
        names = ", ".join(f"{name}[{count}]" if count > 1 else name
                          for name, count in sorted(groups[key].items()))
        print(f"{key[0]:6s} {key[1]:10s} {counts[key]:4d}  {names}")
    for pin in supplies:
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            widths = sorted({round(min(x2 - x1, y2 - y1), 3) for _, x1, y1, x2, y2 in shapes})
            vertical = sum(1 for _, x1, y1, x2, y2 in shapes if y2 - y1 > x2 - x1)
            print(f"supply {pin['name']} {layer} {len(shapes)} shapes, {vertical} vertical, width {widths} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
