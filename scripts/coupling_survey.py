#!/usr/bin/env python3
"""Survey of the top's routed wires for crosstalk: geometry only, no capacitance and no noise analysis.

usage: coupling_survey.py TOP.def TILE.def [--tile-lef LEF] [--sram-lef LEF] [--tech-lef LEF]
                          [--flow flow/pre_top.tcl]

Writes to stdout:
  - the wire length of the top's signal nets per metal layer, its horizontal and vertical shares, and
    its split into over a tile, over an SRAM and elsewhere (with the share in the hub-to-arm channel);
    the clock nets the same, apart;
  - the tile's own signal routing per layer (from the tile's DEF), its highest layer, and for each
    layer the top routes over the tiles, whether those wires run parallel or crosswise to the wires of
    the tile's nearest layer below;
  - parallel runs between two different signal nets of the top: same layer, centre lines at most one
    track pitch apart (the technology LEF's pitch of the layer across its preferred direction, or its
    FIRSTLASTPITCH where larger: M2's tracks either side of a row boundary are 45 nm apart, not 36),
    overlapping along their length, summed per net pair; the longest pairs overall and in the channel,
    and apart, clock nets beside signal nets.

The hub-to-arm channel is the gap between the tiles in the two slots that flow/pre_top.tcl names in
wire_channel (slots from tile_slots, boxes from the DEF's placement and the tile LEF's size). The tile
LEF defaults to build/qr_tile/views/qr_tile.lef beside this script, the SRAM and technology LEFs to
the kit under $PLATFORM_DIR (/opt/orfs/flow/platforms/asap7). The run time goes to stderr.

Wire lengths are those of the centre lines between the points of each routed path; via and RECT
patches add nothing. Anything in the DEF or LEF the script does not know (a statement in a routed wire,
a diagonal segment, an unknown via, a block master without a size, a truncated section) stops it with
a message and exit status 1.
"""

import argparse
import collections
import os
import re
import sys
import time

STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
SIGNAL_USES = {"SIGNAL", "SCAN", "RESET", "TIEOFF"}
TOP_PAIRS = 15
TOP_CHANNEL_PAIRS = 10
TOP_CLOCK_PAIRS = 5


class SurveyError(Exception):
    pass


def fail(message):
    raise SurveyError(message)


# ---------------------------------------------------------------- LEF

def lef_lines(path):
    """Lines of a LEF without comments, each quoted string (a PROPERTY text may span lines) on one line."""
    try:
        with open(path) as handle:
            text = "\n".join(line.split("#", 1)[0] for line in handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r'"[^"]*"', lambda match: match.group(0).replace("\n", " "), text)
    return text.splitlines()


def read_tech_lef(path):
    """Routing layers and via names.

    Per layer: direction, pitch across the preferred direction (um), and the neighbour distance: the
    pitch, or the LEF58_PITCH FIRSTLASTPITCH where that is larger (M2's tracks next to a row boundary).
    """
    layers = {}
    order = []
    vias = set()
    current = None
    for line in lef_lines(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] == "LAYER" and len(words) == 2:
                current = {"name": words[1]}
            elif words[0] == "VIA" and len(words) >= 2:
                vias.add(words[1])
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
            if current.get("type") == "ROUTING":
                name = current["name"]
                if "direction" not in current or "pitch" not in current:
                    fail(f"{path}: routing layer {name} without DIRECTION or PITCH")
                pitch = current["pitch"]
                if len(pitch) == 2:
                    pitch = pitch[1] if current["direction"] == "HORIZONTAL" else pitch[0]
                else:
                    pitch = pitch[0]
                neighbour = max(pitch, current.get("firstlast", 0.0))
                layers[name] = {"direction": current["direction"], "pitch": pitch, "neighbour": neighbour}
                order.append(name)
            current = None
        elif words[0] == "TYPE":
            current["type"] = words[1]
        elif words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif words[0] == "PROPERTY" and len(words) > 1 and words[1] == "LEF58_PITCH":
            match = re.search(r"FIRSTLASTPITCH\s+([\d.]+)", line)
            if match:
                current["firstlast"] = float(match.group(1))
        elif words[0] == "PITCH" and "pitch" not in current:
            values = [float(word) for word in words[1:] if word != ";"]
            if not 1 <= len(values) <= 2:
                fail(f"{path}: cannot read PITCH of layer {current['name']}: {line.strip()}")
            current["pitch"] = values
    if current is not None:
        fail(f"{path}: layer {current['name']} has no END")
    if not layers:
        fail(f"{path}: no routing layer found")
    return layers, order, vias


def read_macro_sizes(paths):
    """Size (um) of each macro, and the layers its OBS covers: ({macro: (w, h)}, {macro: set})."""
    sizes = {}
    obstructed = collections.defaultdict(set)
    for path in paths:
        macro = None
        in_obs = False
        for line in lef_lines(path):
            words = line.split()
            if not words:
                continue
            if macro and words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER" and len(words) >= 2:
                obstructed[macro].add(words[1])
            elif words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
            elif macro and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}: cannot read SIZE of {macro}: {line.strip()}")
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) == 2 and words[1] == macro:
                if macro not in sizes:
                    fail(f"{path}: macro {macro} has no SIZE")
                macro = None
    return sizes, obstructed


# ---------------------------------------------------------------- DEF

def statements(handle, path, section):
    """Statements of a DEF section, as token lists, up to its END line; fails at end of file."""
    tokens = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:2] != [section]:
                fail(f"{path}: {section} section ends with '{line.strip()}'")
            return
        if not tokens and words[0] != "-":
            fail(f"{path}: {section}: statement does not start with '-': {line.strip()[:80]}")
        if tokens and words[0] == "-":
            fail(f"{path}: {section}: statement of {tokens[1]} has no ';' before the next one")
        tokens.extend(words)
        if words[-1] == ";":
            yield tokens
            tokens = []
    fail(f"{path}: file ends inside the {section} section (truncated?)")


class Routing:
    """Segments of one DEF's nets: per (layer, 'H'|'V') the lists coord, lo, hi, net index."""

    def __init__(self):
        self.names = []
        self.uses = []
        self.segments = collections.defaultdict(list)
        self.unrouted = 0
        self.use_count = collections.Counter()
        self.rules = []


def parse_wiring(tokens, start, net_index, routing, vias, layers, path, name):
    """Parse '+ ROUTED ...' from tokens[start] (the layer after ROUTED); returns the index after it."""
    i = start
    n = len(tokens)
    while True:
        layer = tokens[i]
        if layer not in layers:
            fail(f"{path}: net {name}: unknown routing layer '{layer}'")
        i += 1
        if tokens[i] == "TAPER":
            i += 1
        elif tokens[i] == "TAPERRULE":
            i += 2
        points = []
        x = y = None
        via_seen = False
        while i < n:
            token = tokens[i]
            if token == "(":
                if via_seen:
                    fail(f"{path}: net {name}: a point after a via in one wire is not handled")
                close = i + 3
                if close >= n or tokens[close] != ")":
                    fail(f"{path}: net {name}: a point that is not '( x y )' at '{' '.join(tokens[i:i + 5])}'")
                tx, ty = tokens[i + 1], tokens[i + 2]
                try:
                    nx = x if tx == "*" else int(tx)
                    ny = y if ty == "*" else int(ty)
                except ValueError:
                    fail(f"{path}: net {name}: bad coordinate in '{' '.join(tokens[i:i + 4])}'")
                if nx is None or ny is None:
                    fail(f"{path}: net {name}: '*' in the first point of a wire")
                x, y = nx, ny
                points.append((x, y))
                i = close + 1
            elif token == "RECT":
                if i + 6 >= n or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    fail(f"{path}: net {name}: bad RECT at '{' '.join(tokens[i:i + 7])}'")
                i += 7
            elif token in ("NEW", "+", ";"):
                break
            elif token in vias:
                via_seen = True
                i += 1
                if i < n and tokens[i] in ORIENTS:
                    i += 1
            else:
                fail(f"{path}: net {name}: unknown statement '{token}' in a routed wire on {layer}")
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2 and x1 != x2:
                routing.segments[(layer, "H")].append((y1, min(x1, x2), max(x1, x2), net_index))
            elif x1 == x2 and y1 != y2:
                routing.segments[(layer, "V")].append((x1, min(y1, y2), max(y1, y2), net_index))
            elif x1 != x2:
                fail(f"{path}: net {name}: diagonal segment ({x1} {y1}) ({x2} {y2}) on {layer}")
        if i >= n:
            fail(f"{path}: net {name}: statement ends without ';'")
        if tokens[i] != "NEW":
            return i
        i += 1


def parse_net(tokens, routing, vias, layers, path):
    name = tokens[1]
    i = 2
    n = len(tokens)
    depth = 0
    while i < n and (depth or tokens[i] not in ("+", ";")):
        if tokens[i] == "(":
            depth += 1
        elif tokens[i] == ")":
            depth -= 1
        i += 1
    use = "SIGNAL"
    rule = None
    index = len(routing.names)
    routing.names.append(name)
    routed = False
    while i < n and tokens[i] == "+":
        key = tokens[i + 1] if i + 1 < n else ";"
        if key == "USE":
            use = tokens[i + 2]
            i += 3
        elif key == "NONDEFAULTRULE":
            rule = tokens[i + 2]
            i += 3
        elif key in ("SOURCE", "WEIGHT"):
            i += 3
        elif key in ("ROUTED", "FIXED", "COVER"):
            i = parse_wiring(tokens, i + 2, index, routing, vias, layers, path, name)
            routed = True
        else:
            fail(f"{path}: net {name}: unknown net statement '+ {key}'")
    if i != n - 1 or tokens[i] != ";":
        fail(f"{path}: net {name}: cannot read '{' '.join(tokens[i:i + 6])}'")
    routing.uses.append(use)
    routing.rules.append(rule)
    routing.use_count[use] += 1
    if not routed:
        routing.unrouted += 1


def read_def(path, layers, vias, macro_sizes):
    result = {"units": None, "components": {}, "blockages": [], "die": None}
    routing = Routing()
    sections = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "DESIGN":
                result["design"] = words[1]
            elif head == "UNITS":
                result["units"] = int(words[3])
            elif head == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                result["die"] = [(int(a), int(b)) for a, b in points]
            elif head == "VIAS":
                for tokens in statements(handle, path, "VIAS"):
                    vias.add(tokens[1])
            elif head == "COMPONENTS":
                sections.add(head)
                for tokens in statements(handle, path, "COMPONENTS"):
                    master = tokens[2]
                    if STD_CELL.search(master):
                        continue
                    if master not in macro_sizes:
                        fail(f"{path}: component {tokens[1]} of master {master}: no macro size in the LEFs given")
                    text = " ".join(tokens)
                    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not match or match.group(3) not in ORIENTS:
                        fail(f"{path}: component {tokens[1]} ({master}) without a placement")
                    result["components"][tokens[1]] = (master, int(match.group(1)), int(match.group(2)), match.group(3))
            elif head == "BLOCKAGES":
                for tokens in statements(handle, path, "BLOCKAGES"):
                    text = " ".join(tokens)
                    for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        result["blockages"].append((tokens[1], tuple(int(v) for v in match.groups()), text))
            elif head == "SPECIALNETS":
                for _ in statements(handle, path, "SPECIALNETS"):
                    pass
            elif head == "NETS":
                sections.add(head)
                for tokens in statements(handle, path, "NETS"):
                    parse_net(tokens, routing, vias, layers, path)
            elif head in ("PINS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS",
                          "PINPROPERTIES", "STYLES", "SLOTS"):
                end = "END " + head
                for inner in handle:
                    if inner.strip().startswith(end):
                        break
                else:
                    fail(f"{path}: file ends inside the {head} section (truncated?)")
            elif head == "END" and words[1:2] == ["DESIGN"]:
                sections.add("END DESIGN")
    if result["units"] is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    for needed in ("COMPONENTS", "NETS", "END DESIGN"):
        if needed not in sections:
            fail(f"{path}: no {needed} (truncated?)")
    result["routing"] = routing
    return result


# ---------------------------------------------------------------- geometry

def instance_box(master, x, y, orient, macro_sizes, units):
    width, height = macro_sizes[master]
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def read_flow_tcl(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^set wire_channel \{\{(\d+) (\d+)\} \{(\d+) (\d+)\}\}", text, re.M)
    if not match:
        fail(f"{path}: no 'set wire_channel {{{{c r}} {{c r}}}}' line")
    channel_slots = [(int(match.group(1)), int(match.group(2))), (int(match.group(3)), int(match.group(4)))]
    match = re.search(r"^set tile_slots \{\n(.*?)^\}", text, re.M | re.S)
    if not match:
        fail(f"{path}: no 'set tile_slots {{ ... }}' block")
    slots = {}
    for line in match.group(1).splitlines():
        if not line.strip():
            continue
        item = re.match(r"\s*(\S+) \{(\d+) (\d+) (\S+)\}\s*$", line)
        if not item:
            fail(f"{path}: cannot read tile slot line '{line.strip()}'")
        slots[(int(item.group(2)), int(item.group(3)))] = item.group(1)
    channels = {}
    for key in ("row_channels", "column_channels"):
        item = re.search(rf"^set {key} \{{([\d. ]+)\}}", text, re.M)
        channels[key] = item.group(1).split() if item else None
    return channel_slots, slots, channels


def channel_box(channel_slots, slots, boxes, path):
    names = []
    for slot in channel_slots:
        if slot not in slots:
            fail(f"{path}: wire_channel slot {slot} holds no tile in tile_slots")
        if slots[slot] not in boxes:
            fail(f"top DEF: no instance {slots[slot]} (slot {slot}) among the tiles")
        names.append(slots[slot])
    (c1, r1), (c2, r2) = channel_slots
    a, b = boxes[names[0]], boxes[names[1]]
    if c1 == c2 and abs(r1 - r2) == 1:
        low, high = (a, b) if a[1] < b[1] else (b, a)
        box = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
        how = (f"slots {channel_slots[0]} and {channel_slots[1]} share column {c1}: the gap in y between "
               f"{names[0]} and {names[1]}, over the x range both cover")
    elif r1 == r2 and abs(c1 - c2) == 1:
        low, high = (a, b) if a[0] < b[0] else (b, a)
        box = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
        how = (f"slots {channel_slots[0]} and {channel_slots[1]} share row {r1}: the gap in x between "
               f"{names[0]} and {names[1]}, over the y range both cover")
    else:
        fail(f"{path}: wire_channel slots {channel_slots} are not neighbours in a row or column")
    if box[2] <= box[0] or box[3] <= box[1]:
        fail(f"the tiles of the wire channel's slots leave no gap: {box}")
    return box, how


class Regions:
    """Tile, SRAM and channel boxes; the split of a segment's length among them, with a cache per coordinate."""

    def __init__(self, tiles, srams, channel):
        self.boxes = [("tile", box, turned) for box, turned in tiles] + [("sram", box, False) for box in srams]
        self.channel = channel
        self.cache = {}
        self.depth = 0

    def boxes_at(self, direction, coord):
        key = (direction, coord)
        found = self.cache.get(key)
        if found is None:
            found = []
            for kind, (x1, y1, x2, y2), turned in self.boxes + [("channel", self.channel, False)]:
                if direction == "H" and y1 <= coord <= y2:
                    found.append((kind, x1, x2, turned, y1, y2))
                elif direction == "V" and x1 <= coord <= x2:
                    found.append((kind, y1, y2, turned, x1, x2))
            self.cache[key] = found
        return found

    def split(self, direction, coord, lo, hi):
        """Lengths over (tile, sram, channel), and the tile length whose direction is turned in the tile."""
        tile = sram = channel = tile_turned = 0
        for kind, b1, b2, turned, c1, c2 in self.boxes_at(direction, coord):
            overlap = min(hi, b2) - max(lo, b1)
            if overlap <= 0:
                continue
            if kind == "tile":
                tile += overlap
                # how far the piece reaches into the tile from the nearest edge
                start, end = max(lo, b1), min(hi, b2)
                middle = (b1 + b2) / 2
                along = min(end, middle) - b1 if start < middle else b2 - start
                self.depth = max(self.depth, min(along, coord - c1, c2 - coord))
                if turned:
                    tile_turned += overlap
            elif kind == "sram":
                sram += overlap
            else:
                channel += overlap
        return tile, sram, channel, tile_turned


def lengths_by_layer(routing, select, regions):
    """Per layer: H, V, tile, sram, channel lengths and the over-tile H/V in the tile's frame (dbu)."""
    table = collections.defaultdict(lambda: collections.Counter())
    for (layer, direction), segments in routing.segments.items():
        row = table[layer]
        other = "V" if direction == "H" else "H"
        for coord, lo, hi, net in segments:
            if not select(net):
                continue
            length = hi - lo
            row[direction] += length
            if regions is None:
                continue
            regions.depth = 0
            tile, sram, channel, turned = regions.split(direction, coord, lo, hi)
            if regions.depth > row["tile_depth"]:
                row["tile_depth"] = regions.depth
            row["tile"] += tile
            row["sram"] += sram
            row["channel"] += channel
            row["tile_" + direction] += tile - turned
            row["tile_" + other] += turned
    return table


def merge_tracks(segments, select):
    """Per track coordinate, the intervals of each selected net merged: {coord: [(lo, hi, net), ...]}."""
    chosen = [s for s in segments if select(s[3])]
    tracks = collections.defaultdict(list)
    current = None
    for coord, lo, hi, net in sorted(chosen, key=lambda s: (s[0], s[3], s[1])):
        if current and current[0] == coord and current[3] == net and lo <= current[2]:
            if hi > current[2]:
                current[2] = hi
            continue
        if current:
            tracks[current[0]].append((current[1], current[2], current[3]))
        current = [coord, lo, hi, net]
    if current:
        tracks[current[0]].append((current[1], current[2], current[3]))
    return tracks


def parallel_runs(routing, layers, units, regions, is_clock):
    """Overlaps of different nets on tracks at most one pitch apart, per net pair.

    Returns {(net_a, net_b): {"total": dbu, "layers": Counter, "where": Counter}} and a per-layer total.
    """
    pairs = {}
    per_layer = collections.Counter()
    per_where = collections.Counter()
    for (layer, direction), segments in routing.segments.items():
        pitch = round(layers[layer]["neighbour"] * units)
        tracks = merge_tracks(segments, lambda net: True)
        coords = sorted(tracks)
        for position, coord in enumerate(coords):
            near = position + 1
            while near < len(coords) and coords[near] - coord <= pitch:
                other = coords[near]
                middle = (coord + other) / 2
                events = sorted([(lo, hi, net, 0) for lo, hi, net in tracks[coord]] +
                                [(lo, hi, net, 1) for lo, hi, net in tracks[other]])
                active = [[], []]
                for lo, hi, net, side in events:
                    waiting = active[1 - side] = [item for item in active[1 - side] if item[1] > lo]
                    for _, ohi, onet in waiting:
                        if onet == net:
                            continue
                        if is_clock[net] and is_clock[onet]:
                            continue
                        end = min(hi, ohi)
                        key = (net, onet) if net < onet else (onet, net)
                        record = pairs.get(key)
                        if record is None:
                            record = pairs[key] = {"total": 0, "layers": collections.Counter(),
                                                   "where": collections.Counter(), "piece": None}
                        length = end - lo
                        if record["piece"] is None or length > record["piece"][0]:
                            record["piece"] = (length, layer, direction, coord, other, lo, end)
                        record["total"] += length
                        record["layers"][layer] += length
                        tile, sram, channel, _ = regions.split(direction, middle, lo, end)
                        rest = length - tile - sram - channel
                        for where, part in (("channel", channel), ("tile", tile), ("SRAM", sram), ("elsewhere", rest)):
                            if part > 0:
                                record["where"][where] += part
                        if not (is_clock[net] or is_clock[onet]):
                            per_layer[layer] += length
                            for where, part in (("channel", channel), ("tile", tile), ("SRAM", sram),
                                                ("elsewhere", rest)):
                                per_where[where] += part
                    active[side].append((lo, hi, net))
                near += 1
    return pairs, per_layer, per_where


# ---------------------------------------------------------------- report

def um(value, units):
    return value / units


def share(part, whole):
    return f"{100.0 * part / whole:5.1f}%" if whole else "    -"


def dominant(row):
    h, v = row["H"], row["V"]
    if not h + v:
        return None
    return "H" if h >= v else "V"


def print_length_table(title, table, order, layers, units):
    print(title)
    print(f"  {'layer':5} {'LEF dir':7} {'length um':>10} {'H':>6} {'V':>6} {'over tile':>10} {'over SRAM':>10} "
          f"{'elsewhere':>10} {'(channel)':>10}")
    total = collections.Counter()
    for layer in order:
        row = table.get(layer)
        if not row or not row["H"] + row["V"]:
            continue
        length = row["H"] + row["V"]
        rest = length - row["tile"] - row["sram"]
        print(f"  {layer:5} {layers[layer]['direction'][0]:7} {um(length, units):10.1f} {share(row['H'], length):>6} "
              f"{share(row['V'], length):>6} {um(row['tile'], units):10.1f} {um(row['sram'], units):10.1f} "
              f"{um(rest, units):10.1f} {um(row['channel'], units):10.1f}")
        total.update(row)
    length = total["H"] + total["V"]
    print(f"  {'all':5} {'':7} {um(length, units):10.1f} {share(total['H'], length):>6} {share(total['V'], length):>6} "
          f"{um(total['tile'], units):10.1f} {um(total['sram'], units):10.1f} "
          f"{um(length - total['tile'] - total['sram'], units):10.1f} {um(total['channel'], units):10.1f}")
    print()


def pair_line(rank, names, key, record, units, value=None):
    net_a, net_b = names[key[0]], names[key[1]]
    total = record["total"] if value is None else value
    layer_text = ", ".join(f"{layer} {um(v, units):.1f}" for layer, v in record["layers"].most_common()
                           if v >= units / 20)
    where_text = ", ".join(f"{where} {um(v, units):.1f}" for where, v in record["where"].most_common()
                           if v >= units / 20)
    length, layer, direction, coord, other, lo, hi = record["piece"]
    along, across = ("x", "y") if direction == "H" else ("y", "x")
    piece = (f"{layer} {along} {lo / units:.3f} to {hi / units:.3f} at {across} {coord / units:.3f} "
             f"and {other / units:.3f}")
    return (f"  {rank:2}. {um(total, units):7.1f} um  {net_a}  ~  {net_b}\n"
            f"      layers: {layer_text}; where: {where_text}\n"
            f"      longest piece {um(length, units):.1f} um: {piece}")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.normpath(os.path.join(here, ".."))
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("top_def", help="routed DEF of pre_top")
    parser.add_argument("tile_def", help="routed DEF of qr_tile")
    parser.add_argument("--tile-lef", default=os.path.join(root, "build", "qr_tile", "views", "qr_tile.lef"))
    parser.add_argument("--sram-lef", default=os.path.join(platform, "lef", "fakeram_256x128.lef"))
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--flow", default=os.path.join(root, "flow", "pre_top.tcl"))
    args = parser.parse_args()
    started = time.time()

    layers, order, vias = read_tech_lef(args.tech_lef)
    macro_sizes, obstructed = read_macro_sizes([args.tile_lef, args.sram_lef])
    for needed in ("qr_tile", "fakeram_256x128"):
        if needed not in macro_sizes:
            fail(f"no size for macro {needed} in {args.tile_lef} or {args.sram_lef}")
    channel_slots, slots, channel_widths = read_flow_tcl(args.flow)

    top = read_def(args.top_def, layers, set(vias), macro_sizes)
    tile = read_def(args.tile_def, layers, set(vias), macro_sizes)
    if top.get("design") != "pre_top":
        fail(f"{args.top_def}: design is {top.get('design')}, not pre_top")
    if tile.get("design") != "qr_tile":
        fail(f"{args.tile_def}: design is {tile.get('design')}, not qr_tile")
    units = top["units"]
    if tile["units"] != units:
        fail(f"the two DEFs have different units ({units}, {tile['units']})")

    tiles = {}
    srams = {}
    for name, (master, x, y, orient) in top["components"].items():
        box = instance_box(master, x, y, orient, macro_sizes, units)
        if master == "qr_tile":
            tiles[name] = (box, orient)
        elif master == "fakeram_256x128":
            srams[name] = (box, orient)
        else:
            fail(f"{args.top_def}: block {name} of master {master} is neither a tile nor an SRAM")
    if not tiles or not srams:
        fail(f"{args.top_def}: found {len(tiles)} qr_tile and {len(srams)} SRAM instances")
    channel, how = channel_box(channel_slots, slots, {n: b for n, (b, _) in tiles.items()}, args.flow)
    regions = Regions([(box, orient in TURNED) for box, orient in tiles.values()], [box for box, _ in srams.values()],
                      channel)

    routing = top["routing"]
    is_clock = [use == "CLOCK" for use in routing.uses]
    is_signal = [use in SIGNAL_USES for use in routing.uses]
    odd = sorted(set(use for use in routing.uses if use != "CLOCK" and use not in SIGNAL_USES))

    def c(value):
        return f"{value / units:.3f}"

    def box_text(box):
        return f"({c(box[0])}, {c(box[1])}) to ({c(box[2])}, {c(box[3])})"

    print("Coupling survey of pre_top: wire geometry only (no capacitance, no noise or delta-delay analysis)")
    print(f"  top DEF   {args.top_def}")
    print(f"  tile DEF  {args.tile_def}")
    print(f"  LEFs      {args.tech_lef}, {args.tile_lef}, {args.sram_lef}")
    rules = collections.Counter((use, rule) for use, rule in zip(routing.uses, routing.rules) if rule)
    print(f"  nets of the top: {len(routing.names)} ({', '.join(f'{u} {n}' for u, n in sorted(routing.use_count.items()))}), "
          f"{routing.unrouted} without wires" + (f"; left out: USE {', '.join(odd)}" if odd else ""))
    print("  nets with a non-default rule: " + (", ".join(f"{n} {use} nets with {rule}" for (use, rule), n in
                                                         sorted(rules.items())) or "none"))
    print()

    print("Blocks (boxes in um, from COMPONENTS and the LEF sizes)")
    for name in sorted(tiles):
        box, orient = tiles[name]
        print(f"  {name:10} qr_tile {orient:2} {box_text(box)}")
    xs = [box for box, _ in srams.values()]
    print(f"  {len(srams)} fakeram_256x128, {macro_sizes['fakeram_256x128'][0]} x {macro_sizes['fakeram_256x128'][1]} um, "
          f"spanning ({c(min(b[0] for b in xs))}, {c(min(b[1] for b in xs))}) to "
          f"({c(max(b[2] for b in xs))}, {c(max(b[3] for b in xs))})")
    print()
    print("Hub-to-arm channel")
    print(f"  flow: wire_channel {{{channel_slots[0][0]} {channel_slots[0][1]}}} {{{channel_slots[1][0]} "
          f"{channel_slots[1][1]}}}; row_channels {channel_widths['row_channels']}, column_channels "
          f"{channel_widths['column_channels']} um")
    print(f"  box: {how}")
    print(f"  box: {box_text(channel)}, {c(channel[2] - channel[0])} x {c(channel[3] - channel[1])} um")
    same = [name for name, rect, _ in top["blockages"] if rect == channel]
    print(f"  the DEF's blockages: {'the same box is the ' + same[0] + ' blockage' if same else 'none with this box'}")
    print()

    signal_table = lengths_by_layer(routing, lambda net: is_signal[net], regions)
    clock_table = lengths_by_layer(routing, lambda net: is_clock[net], regions)
    print_length_table("Signal nets of the top: wire length per layer (um); H/V shares of the length; "
                       "the channel is part of 'elsewhere'", signal_table, order, layers, units)
    print_length_table("Clock nets of the top, the same", clock_table, order, layers, units)

    tile_routing = tile["routing"]
    tile_signal = [use in SIGNAL_USES for use in tile_routing.uses]
    tile_table = lengths_by_layer(tile_routing, lambda net: tile_signal[net], None)
    used = [layer for layer in order if tile_table.get(layer) and tile_table[layer]["H"] + tile_table[layer]["V"]]
    if not used:
        fail(f"{args.tile_def}: no signal wire found")
    print("The tile's own signal routing (tile DEF, one tile; directions in the tile's frame)")
    print(f"  the tile's LEF obstructs: {', '.join(l for l in order if l in obstructed['qr_tile']) or 'no routing layer'}")
    print(f"  {'layer':5} {'length um':>10} {'H':>6} {'V':>6}")
    for layer in used:
        row = tile_table[layer]
        length = row["H"] + row["V"]
        print(f"  {layer:5} {um(length, units):10.1f} {share(row['H'], length):>6} {share(row['V'], length):>6}")
    print(f"  highest layer with tile signal wires: {used[-1]}")
    turned = sorted(name for name, (_, orient) in tiles.items() if orient in TURNED)
    print(f"  tile orientations in the top: {', '.join(sorted(set(o for _, o in tiles.values())))}"
          f" ({'turned by 90 degrees: ' + ', '.join(turned) if turned else 'none turned by 90 degrees, so x and y keep their sense'})")
    print()

    print("The top's signal wires over the tiles, against the tile's wires beneath (directions in the tile's frame)")
    for layer in order:
        row = signal_table.get(layer)
        if not row or not row["tile"]:
            continue
        below = [name for name in used if order.index(name) < order.index(layer)]
        length = row["tile"]
        text = (f"  {layer}: {um(length, units):.1f} um over tiles, H {share(row['tile_H'], length).strip()}, "
                f"V {share(row['tile_V'], length).strip()}")
        if layer in obstructed["qr_tile"]:
            text += (f"; the tile's LEF obstructs {layer} over the whole tile, so these are ends onto the tile's "
                     f"pins, at most {um(row['tile_depth'], units):.3f} um inside its edge")
        elif below:
            under = below[-1]
            direction = dominant(tile_table[under])
            parallel = row["tile_" + direction]
            text += (f"; nearest tile layer beneath: {under} ({direction} "
                     f"{share(tile_table[under][direction], tile_table[under]['H'] + tile_table[under]['V']).strip()})"
                     f": {share(parallel, length).strip()} parallel, {share(length - parallel, length).strip()} crosswise")
            if len(below) > 1:
                under2 = below[-2]
                direction2 = dominant(tile_table[under2])
                text += f"; next beneath {under2} ({direction2}): {share(row['tile_' + direction2], length).strip()} parallel"
        print(text)
    print()

    pairs, per_layer, per_where = parallel_runs(routing, layers, units, regions, is_clock)
    print("Parallel runs: different signal nets, same layer, centre lines at most one track pitch apart, overlapping")
    print("  neighbour distance per layer (tech LEF pitch across the preferred direction, used for wires of both "
          "directions;\n  FIRSTLASTPITCH where larger): "
          + ", ".join(f"{layer} {layers[layer]['neighbour'] * 1000:.0f} nm"
                      + (f" (pitch {layers[layer]['pitch'] * 1000:.0f})" if layers[layer]['neighbour'] != layers[layer]['pitch'] else "")
                      for layer in order if layer in per_layer))
    signal_pairs = {key: record for key, record in pairs.items() if not (is_clock[key[0]] or is_clock[key[1]])}
    clock_pairs = {key: record for key, record in pairs.items() if is_clock[key[0]] != is_clock[key[1]]}
    total = sum(per_layer.values())
    print(f"  total overlap length {um(total, units):.1f} um on {len(signal_pairs)} net pairs; by layer: "
          + ", ".join(f"{layer} {um(per_layer[layer], units):.1f}" for layer in order if per_layer[layer]))
    print("  by place: " + ", ".join(f"{where} {um(per_where[where], units):.1f}"
                                     for where in ("channel", "tile", "SRAM", "elsewhere")))
    for limit in (10, 20, 50, 100):
        count = sum(1 for record in signal_pairs.values() if record["total"] >= limit * units)
        print(f"  pairs with at least {limit:3} um: {count}")
    print()
    print(f"The {TOP_PAIRS} longest parallel runs (overlap summed per net pair)")
    ranked = sorted(signal_pairs.items(), key=lambda item: (-item[1]["total"], item[0]))
    for rank, (key, record) in enumerate(ranked[:TOP_PAIRS], 1):
        print(pair_line(rank, routing.names, key, record, units))
    print()
    print(f"The {TOP_CHANNEL_PAIRS} longest parallel runs inside the hub-to-arm channel (overlap in the channel)")
    ranked = sorted(((key, record) for key, record in signal_pairs.items() if record["where"]["channel"]),
                    key=lambda item: (-item[1]["where"]["channel"], item[0]))
    for rank, (key, record) in enumerate(ranked[:TOP_CHANNEL_PAIRS], 1):
        print(pair_line(rank, routing.names, key, record, units, record["where"]["channel"]))
    if not ranked:
        print("  none")
    print()
    clock_total = sum(record["total"] for record in clock_pairs.values())
    print(f"Clock nets beside signal nets, the same measure: {um(clock_total, units):.1f} um on {len(clock_pairs)} pairs; "
          f"the {TOP_CLOCK_PAIRS} longest")
    ranked = sorted(clock_pairs.items(), key=lambda item: (-item[1]["total"], item[0]))
    for rank, (key, record) in enumerate(ranked[:TOP_CLOCK_PAIRS], 1):
        print(pair_line(rank, routing.names, key, record, units))
    print(f"coupling_survey: {time.time() - started:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except SurveyError as error:
        print(f"coupling_survey: error: {error}", file=sys.stderr)
        sys.exit(1)
