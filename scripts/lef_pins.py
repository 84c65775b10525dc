#!/usr/bin/env python3
"""Signal pins of a block's LEF by port group and edge, with their span along the edge, for two LEFs
side by side (an earlier release's and this one's).

usage: lef_pins.py BLOCK OLD.lef NEW.lef
"""
import re
import sys
from collections import defaultdict

SUPPLIES = {"VDD", "VSS"}


def read_lef(path, block):
    size = None
    pins = {}
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != block:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and pin not in SUPPLIES:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins.setdefault(pin, (layer, (x0 + x1) / 2, (y0 + y1) / 2))
    if size is None or not pins:
        sys.exit(f"lef_pins: {path} has no macro {block} with signal pins")
    return size, pins


def edge(size, x, y):
    width, height = size
    distances = {"west": x, "south": y, "east": width - x, "north": height - y}
    return min(distances, key=distances.get)


def groups(size, pins):
    found = defaultdict(list)
    for name, (layer, x, y) in pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        side = edge(size, x, y)
        found[(base, side)].append(y if side in ("west", "east") else x)
    return {key: (len(values), min(values), max(values)) for key, values in found.items()}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    block, old_path, new_path = sys.argv[1:]
    old_size, old_pins = read_lef(old_path, block)
    new_size, new_pins = read_lef(new_path, block)
    print(f"size: {old_size[0]:g} by {old_size[1]:g} um -> {new_size[0]:g} by {new_size[1]:g} um")
    print(f"signal pins: {len(old_pins)} -> {len(new_pins)}")
    old_groups = groups(old_size, old_pins)
    new_groups = groups(new_size, new_pins)
    for key in sorted(set(old_groups) | set(new_groups), key=lambda item: (item[1], item[0])):
        old = old_groups.get(key)
        new = new_groups.get(key)
        text = [f"{key[1]:5} {key[0]:12}"]
        for entry in (old, new):
            text.append("-" if entry is None else f"{entry[0]:4} at {entry[1]:7.2f} to {entry[2]:7.2f}")
        print("  ".join(text))


main()
