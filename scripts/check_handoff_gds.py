# the hand-off GDS of each level against its LEF as openroad read it (shapes, from the check's LEF part);
# run as: klayout -b -r scripts/check_handoff_gds.py -rd handoff=DIR -rd shapes=FILE -rd lyt=KIT.lyt -rd "levels=A B"
import re
import sys

import pya


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    return ok


# layer names to GDS numbers, from the kit's layer map
with open(lyt) as handle:
    mapping = dict((name, (int(layer), int(datatype)))
                   for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read()))

sizes, outlines, pins = {}, {}, {}
with open(shapes) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "size":
            sizes[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "outline":
            outlines.setdefault(words[1], []).append(tuple(map(float, words[2:6])))
        elif words[0] == "pin":
            level, name, kind, layer = words[1:5]
            pins.setdefault(level, {}).setdefault(name, []).append((kind, layer, tuple(map(float, words[5:9]))))

failed = 0
for level in levels.split():
    layout = pya.Layout()
    layout.read(f"{handoff}/{level}/{level}.gds")
    tops = [cell.name for cell in layout.top_cells()]
    if not verdict(f"gds_{level}_top", tops == [level] and level in sizes, f"top cells {tops}, LEF macro {level}"):
        failed += 1
        continue
    top = layout.top_cell()
    dbu = layout.dbu

    # outline: bounding box and die area against the LEF's size and OVERLAP boxes
    box = top.dbbox()
    want = sizes[level]
    die = pya.Region(top.begin_shapes_rec(layout.layer(*mapping["DIEAREA"])))
    lef_outline = pya.Region()
    for x0, y0, x1, y1 in outlines.get(level, []):
        lef_outline.insert(pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    same = (die ^ lef_outline).is_empty() if not die.is_empty() else lef_outline.bbox() == box.to_itype(dbu)
    ok = (box.left, box.bottom, round(box.width(), 4), round(box.height(), 4)) == (0, 0, want[0], want[1]) and same
    if not verdict(f"gds_{level}_outline", ok,
                   f"bounding box {box}, LEF size {want[0]} by {want[1]}; die area {'matches' if same else 'differs from'} the LEF outline"):
        failed += 1

    # pin labels: every LEF pin labelled in the GDS on its layer, inside its shape; supply shapes on metal
    labels = {}
    for name, (layer, datatype) in mapping.items():
        if not name.endswith(".LABEL"):
            continue
        for shape in top.shapes(layout.layer(layer, datatype)).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name[:-6], shape.text_dtrans.disp))
    level_pins = pins.get(level, {})
    missing = sorted(set(level_pins) - set(labels))
    extra = sorted(set(labels) - set(level_pins))
    astray, bare = [], []
    for name, shapes_of in level_pins.items():
        if name not in labels:
            continue
        if shapes_of[0][0] in ("POWER", "GROUND"):
            for kind, layer, (x0, y0, x1, y1) in shapes_of:
                metal = pya.Region(top.begin_shapes_rec(layout.layer(*mapping[layer])))
                metal += pya.Region(top.begin_shapes_rec(layout.layer(*mapping[layer + ".PIN"])))
                piece = pya.Region(pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
                if not (piece - metal).is_empty():
                    bare.append(f"{name} {layer}")
            continue
        for layer, point in labels[name]:
            if not any(layer == pin_layer and x0 <= point.x <= x1 and y0 <= point.y <= y1
                       for _, pin_layer, (x0, y0, x1, y1) in shapes_of):
                astray.append(name)
    ok = not missing and not extra and not astray and not bare and level_pins
    if not verdict(f"gds_{level}_pins", ok,
                   f"{len(level_pins)} LEF pins, {len(labels)} GDS labels; {len(missing)} unlabelled {missing[:5]}, "
                   f"{len(extra)} labels without a LEF pin {extra[:5]}, {len(astray)} labels off their LEF shape {astray[:5]}, "
                   f"{len(bare)} supply shapes not on GDS metal {bare[:5]}"):
        failed += 1

sys.exit(1 if failed else 0)
