#!/usr/bin/env python3
"""Units of the top's placed cells, the nets that cross a boundary by unit pair, and a picture.

usage: unit_map.py DEF [--boundary X] [--png FILE --lefs LEF...]

Registers keep their unit's name through synthesis; every other cell is given the unit that most
of its neighbours have, through nets of a low fanout, until no cell changes.
"""

import argparse
import collections
import re
import sys

FANOUT_LIMIT = 16
COLOURS = {
    "u_regs": "#e6194b", "u_cdc": "#f58231", "u_power": "#ffe119", "u_rowbuild": "#3cb44b",
    "u_hub": "#42d4f4", "u_wb": "#4363d8", "u_load": "#911eb4", "u_out": "#f032e6",
    "u_seq": "#a9a9a9", "top": "#707070",
}
FILL = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_def(path):
    components = {}
    nets = []
    units = 1000
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text = statement
            statement = ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if not match:
                    if "UNPLACED" in text:
                        fail(f"unplaced component in {path}: {text.split()[1]}")
                    fail(f"unparsed component line in {path}: {text.strip()[:80]}")
                name, master, x, y = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    fail(f"unparsed net line in {path}: {text.strip()[:80]}")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                nets.append((match.group(1), [(inst.replace("\\", ""), pin) for inst, pin in pins]))
    if not components or not nets:
        fail(f"no components or nets in {path}")
    return components, nets


def unit_of_name(name, master):
    if master in ("qr_tile", "fakeram_256x128"):
        return name.split(".")[0].split("/")[0]
    match = re.match(r"(u_[a-z]+)\.", name)
    return match.group(1) if match else None


def assign_units(components, nets):
    unit = {}
    for name, (master, _, _) in components.items():
        named = unit_of_name(name, master)
        if named:
            unit[name] = named
    neighbours = collections.defaultdict(list)
    for _, pins in nets:
        cells = [inst for inst, _ in pins if inst != "PIN" and inst in components]
        if len(cells) < 2 or len(cells) > FANOUT_LIMIT:
            continue
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)
    for _ in range(200):
        changes = {}
        for name in components:
            if name in unit and unit_of_name(name, components[name][0]):
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name]
                                        if other in unit and not unit[other].startswith(("u_tile", "g_sram")))
            if votes:
                best = votes.most_common(1)[0][0]
                if unit.get(name) != best:
                    changes[name] = best
        if not changes:
            break
        unit.update(changes)
    for name in components:
        unit.setdefault(name, "top")
    return unit


def is_driver(inst, pin, components):
    master = components[inst][0]
    if master in ("qr_tile", "fakeram_256x128"):
        return pin.startswith(("po_", "rd_out", "scan_out"))
    return pin in ("Y", "QN", "Q", "CON", "SN", "GCLK")


def crossings(components, nets, unit, boundary):
    pairs = collections.Counter()
    for _, pins in nets:
        cells = [(inst, pin) for inst, pin in pins if inst in components]
        if len(cells) < 2 or len(cells) > FANOUT_LIMIT * 4:
            continue
        drivers = [(inst, pin) for inst, pin in cells if is_driver(inst, pin, components)]
        if len(drivers) != 1:
            continue
        driver = drivers[0][0]
        west = components[driver][1] < boundary
        far = sorted({unit[inst] for inst, _ in cells if inst != driver and (components[inst][1] < boundary) != west})
        for sink_unit in far:
            pairs[(unit[driver], sink_unit, "east" if west else "west")] += 1
    return pairs


def picture(components, unit, lefs, png):
    import klayout.db as db
    import klayout.lay as lay
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            macro = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {}
    for name, (master, x, y) in components.items():
        if master not in sizes or master.startswith(FILL):
            continue
        width, height = sizes[master]
        key = unit[name] if unit[name] in COLOURS else ("blocks" if master in ("qr_tile", "fakeram_256x128") else "top")
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        top.shapes(layers[key]).insert(db.DBox(x, y, x + width, y + height))
    labels = layout.layer(100, 0, "labels")
    places = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        if unit[name] in COLOURS and unit[name] != "top" and not master.startswith(FILL):
            places[unit[name]].append((x, y))
    for name, points in places.items():
        points.sort()
        x, y = points[len(points) // 2][0], sorted(point[1] for point in points)[len(points) // 2]
        top.shapes(labels).insert(db.DText(name, db.DTrans(x, y)))
    view = lay.LayoutView()
    view.set_config("default-text-size", "8")
    view.set_config("text-color", "#ffffff")
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    for key, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer_info(layout, layer)}@{index + 1}"
        colour = int(COLOURS.get(key, "#606060").lstrip("#"), 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if key != "blocks" else 1
        properties.name = key
        view.insert_layer(view.end_layers(), properties)
    text = lay.LayerPropertiesNode()
    text.source = f"100/0@{index + 1}"
    text.name = "labels"
    view.insert_layer(view.end_layers(), text)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1400, 720)


def layer_info(layout, layer):
    info = layout.get_info(layer)
    return f"{info.layer}/{info.datatype}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--boundary", type=float, default=None, help="x of the boundary in um")
    parser.add_argument("--png")
    parser.add_argument("--lefs", nargs="*", default=[])
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    unit = assign_units(components, nets)
    counts = collections.Counter(unit.values())
    print("unit        cells   x_min   x_max   y_min   y_max  x_mean  y_mean")
    for name in sorted(counts, key=lambda key: -counts[key]):
        if name.startswith(("u_tile", "g_sram")):
            continue
        xs = [components[cell][1] for cell in unit if unit[cell] == name]
        ys = [components[cell][2] for cell in unit if unit[cell] == name]
        print(f"{name:10s} {counts[name]:6d} {min(xs):7.1f} {max(xs):7.1f} {min(ys):7.1f} {max(ys):7.1f} "
              f"{sum(xs) / len(xs):7.1f} {sum(ys) / len(ys):7.1f}")
    if args.boundary is not None:
        pairs = crossings(components, nets, unit, args.boundary)
        total = sum(pairs.values())
        print(f"\nnets across x = {args.boundary} um by driver unit, receiving unit and direction: {total}")
        for (source, sink, direction), count in sorted(pairs.items(), key=lambda item: -item[1]):
            print(f"{source:10s} -> {sink:10s} {direction:5s} {count:6d}")
    if args.png:
        picture(components, unit, args.lefs, args.png)
        print(f"picture {args.png}")


if __name__ == "__main__":
    main()
