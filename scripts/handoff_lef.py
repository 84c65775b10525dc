#!/usr/bin/env python3
"""usage: handoff_lef.py VIEW.lef ROUTED.def OUT.lef [--bumps BUMPS.toml]"""
import argparse
import re
import sys
import tomllib


def fail(message):
    sys.exit(f"handoff_lef: {message}")


def rect_of(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def overlap(a, b):
    low_x, low_y = max(a[0], b[0]), max(a[1], b[1])
    high_x, high_y = min(a[2], b[2]), min(a[3], b[3])
    if low_x >= high_x or low_y >= high_y:
        return None
    return (low_x, low_y, high_x, high_y)


def read_def(path):
    units = None
    die = []
    pins = {}
    straps = {}
    used_layers = set()
    section = None
    pin = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and units is None:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[0] in ("PINS", "SPECIALNETS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "shapes": [], "special": "SPECIAL" in words}
                    pins[pin["name"]] = pin
                found = re.search(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    layer, *box = found.groups()
                    pin["shapes"].append((layer, rect_of(*map(int, box))))
                placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if placed:
                    x, y, orient = placed.groups()
                    if orient != "N":
                        fail(f"pin {pin['name']} is placed {orient}, which this script does not turn")
                    pin["shapes"] = [(layer, (a + int(x), b + int(y), c + int(x), d + int(y)))
                                     for layer, (a, b, c, d) in pin["shapes"]]
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    net = words[1]
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
                    used_layers.add(layer)
                stripe = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
                if section == "SPECIALNETS" and stripe:
                    layer, width, x0, y0, x1, y1 = stripe.groups()
                    width, x0, y0 = int(width), int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    half = width // 2
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    straps.setdefault(net, {}).setdefault(layer, []).append(box)
    if units is None or len(die) < 2 or not pins:
        fail(f"{path} lacks units, a die area or pins")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    for pin in pins.values():
        for layer, _ in pin["shapes"]:
            used_layers.add(layer)
    return units, die, pins, straps, used_layers


def read_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [n for n, line in enumerate(lines) if line.startswith("MACRO ")]
    if len(starts) != 1:
        fail(f"{path} holds {len(starts)} macros, not one")
    begin = starts[0]
    name = lines[begin].split()[1]
    end = next((n for n in range(begin, len(lines)) if lines[n].strip() == f"END {name}"), None)
    if end is None:
        fail(f"{path} does not close macro {name}")
    head, pins, obs_layers = [], {}, []
    n = begin + 1
    while n < end:
        words = lines[n].split()
        if words and words[0] == "PIN":
            close = next(m for m in range(n, end) if lines[m].split()[:2] == ["END", words[1]])
            shapes, layer = [], None
            for text in lines[n:close]:
                parts = text.replace(";", " ").split()
                if parts[:1] == ["LAYER"]:
                    layer = parts[1]
                elif parts[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(v) for v in parts[1:5])))
            pins[words[1]] = {"text": lines[n:close + 1], "shapes": shapes}
            n = close + 1
        elif words and words[0] == "OBS":
            close = next(m for m in range(n, end) if lines[m].strip() == "END")
            obs_layers = [text.replace(";", " ").split()[1] for text in lines[n:close] if text.split()[:1] == ["LAYER"]]
            n = close + 1
        else:
            head.append(lines[n])
            n += 1
    return lines[:begin], name, head, pins, obs_layers, lines[end + 1:]


def bump_sites(path, straps, units):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        fail(f"{path} has no [power] sources")
    sites = {}
    for net, points in sources.items():
        lines = {}
        for layer, x, y in points:
            vertical = any(box[0] <= x * units <= box[2] and box[1] <= y * units <= box[3] and box[3] - box[1] > box[2] - box[0]
                           for box in straps.get(net, {}).get(layer, []))
            key = (layer, "x", x) if vertical else (layer, "y", y)
            lines.setdefault(key, []).append(y if vertical else x)
        for (layer, axis, at), along in lines.items():
            along.sort()
            steps = sorted(b - a for a, b in zip(along, along[1:])) or [0.0]
            gap = 2 * steps[len(steps) // 2]
            runs = [[along[0]]]
            for value in along[1:]:
                if value - runs[-1][-1] > gap:
                    runs.append([])
                runs[-1].append(value)
            for run in runs:
                low, high = round(run[0] * units), round(run[-1] * units)
                point = round(at * units)
                probe = (point, low, point, high) if axis == "x" else (low, point, high, point)
                strap = [box for box in straps.get(net, {}).get(layer, [])
                         if box[0] <= probe[0] and box[2] >= probe[2] and box[1] <= probe[1] and box[3] >= probe[3]]
                if not strap:
                    fail(f"{net} site at {layer} {at} {run[0]}-{run[-1]} lies on no strap of the DEF")
                box = strap[0]
                site = (box[0], low, box[2], high) if axis == "x" else (low, box[1], high, box[3])
                sites.setdefault(net, []).append((layer, site))
    return sites


def inside(die, x, y):
    count = False
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            count = not count
    return count


def on_outline(die, box):
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 == x1 and box[1] >= min(y0, y1) and box[3] <= max(y0, y1) and x0 in (box[0], box[2]):
            return True
        if y0 == y1 and box[0] >= min(x0, x1) and box[2] <= max(x0, x1) and y0 in (box[1], box[3]):
            return True
    return False


def cover(die):
    # the outline as rectangles, cut at every vertex height
    heights = sorted({y for _, y in die})
    boxes = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        cuts = sorted(x0 + (middle - y0) * (x1 - x0) / (y1 - y0)
                      for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]) if (y0 > middle) != (y1 > middle))
        for left, right in zip(cuts[::2], cuts[1::2]):
            boxes.append((round(left), low, round(right), high))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--bumps")
    args = parser.parse_args()

    units, die, def_pins, straps, used_layers = read_def(args.def_file)
    before, name, head, lef_pins, obs_layers, after = read_lef(args.lef)
    um = lambda value: f"{value / units:.4f}".rstrip("0").rstrip(".")
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    bound = (min(xs), min(ys), max(xs), max(ys))

    # outline
    size = next((line.split() for line in head if line.split()[:1] == ["SIZE"]), None)
    if size is None or (float(size[1]), float(size[3])) != ((bound[2] - bound[0]) / units, (bound[3] - bound[1]) / units):
        fail(f"LEF size {size} is not the DEF's bounding box {um(bound[2] - bound[0])} by {um(bound[3] - bound[1])}")
    if bound[:2] != (0, 0):
        fail("the DEF's die does not start at the origin")
    rectangular = len(die) == 4

    # signal pins as the floorplan placed them
    signal = {pin for pin, data in def_pins.items() if not data["special"]}
    supply = set(def_pins) - signal
    if set(lef_pins) != set(def_pins):
        fail(f"pins differ, LEF only: {sorted(set(lef_pins) - set(def_pins))[:5]}, DEF only: {sorted(set(def_pins) - set(lef_pins))[:5]}")
    edges = {}
    for pin in sorted(signal):
        want = sorted(def_pins[pin]["shapes"])
        have = sorted((layer, tuple(round(v * units) for v in box)) for layer, box in lef_pins[pin]["shapes"])
        if want != have:
            fail(f"pin {pin} is {have} in the LEF and {want} in the DEF")
        for layer, box in want:
            if not (inside(die, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2) and on_outline(die, box)):
                fail(f"pin {pin} on {layer} is not on an edge of the outline")
            edges[layer] = edges.get(layer, 0) + 1
    print(f"handoff_lef: {name}: {len(signal)} signal pins as placed, " + ", ".join(f"{n} on {layer}" for layer, n in sorted(edges.items())))

    # supply pins: the writer's own, or the straps under the bump sites
    supply_text = []
    if args.bumps:
        sites = bump_sites(args.bumps, straps, units)
        for net in sorted(supply):
            if net not in sites:
                fail(f"{args.bumps} names no site of {net}")
            shapes = []
            for layer, site in sites[net]:
                shapes.append((layer, site))
                # the mesh layer below meets the site where its straps cross it
                lower = f"M{int(layer[1:]) - 1}"
                for box in straps.get(net, {}).get(lower, []):
                    crossing = overlap(box, site)
                    if crossing:
                        shapes.append((lower, crossing))
            text = [line for line in lef_pins[net]["text"] if line.split()[:1] in (["PIN"], ["DIRECTION"], ["USE"], ["SHAPE"])]
            text.append("    PORT")
            for layer in sorted({layer for layer, _ in shapes}, reverse=True):
                text.append(f"      LAYER {layer} ;")
                for shape_layer, box in sorted(shapes):
                    if shape_layer == layer:
                        text.append("        RECT  " + " ".join(um(v) for v in box) + " ;")
            text += ["    END", f"  END {net}"]
            supply_text += text
            counts = ", ".join(f"{sum(1 for l, _ in shapes if l == layer)} on {layer}" for layer in sorted({l for l, _ in shapes}))
            print(f"handoff_lef: {name}: {net} at {len(sites[net])} bump sites, {counts}")
    else:
        for net in sorted(supply):
            supply_text += lef_pins[net]["text"]

    # obstructions over the outline alone, on the writer's layers up to the highest that the layout uses
    highest = max(n for n, layer in enumerate(obs_layers) if layer in used_layers)
    kept, dropped = obs_layers[:highest + 1], obs_layers[highest + 1:]
    obs = ["  OBS"]
    if not rectangular:
        obs += ["    LAYER OVERLAP ;", "     POLYGON  " + " ".join(f"{um(x)} {um(y)}" for x, y in die) + " ;"]
    for layer in kept:
        obs.append(f"    LAYER {layer} ;")
        obs += ["     RECT  " + " ".join(um(v) for v in box) + " ;" for box in cover(die)]
    obs.append("  END")
    if dropped:
        print(f"handoff_lef: {name}: no obstruction on {', '.join(dropped)}, which the layout leaves empty")

    signal_text = []
    for pin in sorted(lef_pins):
        if pin in signal:
            signal_text += lef_pins[pin]["text"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(before + [f"MACRO {name}"] + head + signal_text + supply_text + obs + [f"END {name}"] + after) + "\n")
    shape = "rectangle" if rectangular else f"{len(die)}-cornered outline with an OVERLAP polygon"
    print(f"handoff_lef: {name}: {shape}, {um(bound[2])} by {um(bound[3])} um, written to {args.out}")


main()
