import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--gds", required=True, help="layout of the block")
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--label", required=True)
args = parser.parse_args()


def result(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'} {args.label} {item}: {text}")


def listed(items, count=4):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


# layer map
# Each metal has its drawing, pin and label layers, and the die area has one of its own.
layers = {}
technology = open(args.tech).read()
for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", technology):
    layers[name] = (int(layer), int(datatype))

# abstract
macro = None
size = None
origin = (0.0, 0.0)
pins = {}
uses = {}
pin = layer = None
in_obstruction = False
for line in open(args.lef):
    words = line.replace(";", " ").split()
    if not words:
        continue
    keyword = words[0]
    if keyword == "MACRO":
        macro = words[1]
    elif keyword == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif keyword in ("ORIGIN", "FOREIGN"):
        values = words[1:3] if keyword == "ORIGIN" else words[2:4]
        if len(values) == 2 and (float(values[0]), float(values[1])) != (0.0, 0.0):
            origin = (float(values[0]), float(values[1]))
    elif keyword == "PIN":
        pin = words[1]
        pins[pin] = []
        uses[pin] = "SIGNAL"
    elif keyword == "USE" and pin:
        uses[pin] = words[1]
    elif keyword == "OBS":
        in_obstruction = True
    elif keyword == "END" and len(words) > 1 and words[1] == pin:
        pin = None
    elif keyword == "LAYER" and pin and not in_obstruction:
        layer = words[1]
    elif keyword == "RECT" and pin and not in_obstruction:
        values = [float(word) for word in words[1:5] if not word.startswith("MASK")]
        pins[pin].append((layer, values))
    elif keyword in ("POLYGON", "VIA") and pin and not in_obstruction:
        raise SystemExit(f"{keyword} in pin {pin} of {args.lef} is not handled")

if macro is None or size is None:
    raise SystemExit(f"no MACRO with a SIZE in {args.lef}")
if origin != (0.0, 0.0):
    raise SystemExit(f"origin {origin} of {macro} is not handled")

# layout
layout = db.Layout()
layout.read(args.gds)
cell = layout.cell(macro)
dbu = layout.dbu


def units(value):
    return round(value / dbu)


def boxes(name):
    if name not in layers:
        return []
    index = layout.find_layer(*layers[name])
    if index is None:
        return []
    return [shape.box for shape in cell.shapes(index).each() if shape.is_box()]


def texts(name):
    if name not in layers:
        return []
    index = layout.find_layer(*layers[name])
    if index is None:
        return []
    return [shape.text for shape in cell.shapes(index).each() if shape.is_text()]


if cell is None:
    raise SystemExit(f"no cell {macro} in {args.gds}; top cells: {[top.name for top in layout.top_cells()]}")

# size against the die area
outline = db.Box(0, 0, units(size[0]), units(size[1]))
extent = cell.bbox()
die = boxes("DIEAREA")
boundary = boxes("BOUNDARY")
problems = []
if len(die) != 1:
    problems.append(f"{len(die)} die-area boxes in the GDS")
elif die[0] != outline:
    problems.append(f"die-area box {die[0].to_dtype(dbu)} um")
if boundary and boundary[0] != outline:
    problems.append(f"boundary box {boundary[0].to_dtype(dbu)} um")
if extent != outline:
    problems.append(f"cell extent {extent.to_dtype(dbu)} um")
described = f"SIZE {size[0]:g} BY {size[1]:g}"
if problems:
    result(False, "size", f"{described} differs: {'; '.join(problems)}")
else:
    shapes = "die-area box" + (" and boundary" if boundary else "")
    result(True, "size", f"{described} equals the GDS {shapes} (layer {layers['DIEAREA'][0]}/{layers['DIEAREA'][1]}) and the extent of cell {macro}")

# pin shapes
# A LEF rectangle must be a box of the same metal's pin layer, with the same corners,
# and a label of the pin must stand on one of its rectangles of that metal.
pin_boxes = {}
labels = {}
for metal in sorted({layer for shapes in pins.values() for layer, _ in shapes} |
                    {name.split(".")[0] for name in layers if name.endswith(".PIN")}):
    pin_boxes[metal] = Counter(boxes(f"{metal}.PIN"))
    labels[metal] = texts(f"{metal}.LABEL")

missing = []
unlabelled = []
matched = Counter()
for name, shapes in pins.items():
    labelled = False
    for metal, values in shapes:
        box = db.Box(*(units(value) for value in values))
        if matched[(metal, box)] < pin_boxes.get(metal, Counter())[box]:
            matched[(metal, box)] += 1
        else:
            missing.append(f"{name} {metal} {box.to_dtype(dbu)}")
        if any(text.string == name and box.contains(db.Point(text.x, text.y)) for text in labels.get(metal, [])):
            labelled = True
    if not labelled:
        unlabelled.append(name)

rectangles = sum(len(shapes) for shapes in pins.values())
if missing or unlabelled:
    problems = []
    if missing:
        problems.append(f"{len(missing)} rectangles with no pin box: {listed(missing)}")
    if unlabelled:
        problems.append(f"{len(unlabelled)} pins with no label on their shapes: {listed(unlabelled)}")
    result(False, "pins", "; ".join(problems))
else:
    result(True, "pins", f"{len(pins)} LEF pins with {rectangles} rectangles, each a pin box of its metal in the GDS, every pin labelled on its shapes")

# counts
# Pin boxes that no LEF rectangle matched are named by a label inside them. Supply
# pin shapes that the LEF leaves out are counted, and any other is a difference.
supplies = {name for name, use in uses.items() if use in ("POWER", "GROUND")}
extra = defaultdict(Counter)
for metal, counter in pin_boxes.items():
    for box, count in counter.items():
        left = count - matched[(metal, box)]
        if left <= 0:
            continue
        names = {text.string for text in labels.get(metal, []) if box.contains(db.Point(text.x, text.y))}
        kind = "supply" if names and names <= supplies else "other"
        extra[kind][metal] += left

gds_names = {text.string for texts_of_metal in labels.values() for text in texts_of_metal}
problems = []
if extra["other"]:
    problems.append(f"pin boxes with no LEF rectangle: {dict(extra['other'])}")
if gds_names - set(pins):
    problems.append(f"labels that are not LEF pins: {listed(gds_names - set(pins))}")
if set(pins) - gds_names:
    problems.append(f"LEF pins with no label: {listed(set(pins) - gds_names)}")
per_layer = ", ".join(f"{metal} {sum(pin_boxes[metal].values())}" for metal in sorted(pin_boxes) if pin_boxes[metal])
if problems:
    result(False, "counts", "; ".join(problems))
else:
    left_out = sum(extra["supply"].values())
    note = f", and {left_out} supply pin boxes that the LEF leaves out ({dict(extra['supply'])})" if left_out else ""
    result(True, "counts", f"{len(pins)} pins by name in both, {rectangles} LEF rectangles against GDS pin boxes {per_layer}{note}")
