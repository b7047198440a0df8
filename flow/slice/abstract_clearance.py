import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract from the router")
parser.add_argument("--tech", required=True, help="technology LEF with the spacing tables")
parser.add_argument("--cover", nargs="*", default=[], help="layers closed over the whole block but round the pins")
parser.add_argument("--out", required=True)
args = parser.parse_args()

dbu = 1000


def units(text):
    return round(float(text) * dbu)


def microns(value):
    return ("%.3f" % (value / dbu)).rstrip("0").rstrip(".")


# clearance on each layer
# A wide obstruction asks the largest spacing of the layer's table of any wire
# beside it, so that is the room left round each pin.
clearance = {}
technology = open(args.tech).read()
for layer, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", technology, re.M | re.S):
    values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
    table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S)
    if table:
        for row in table.group(1).split("WIDTH")[1:]:
            values += [float(value) for value in row.split()[1:]]
    if values:
        clearance[layer] = units(max(values))

# abstract
text = open(args.lef).read()
lines = text.split("\n")
start = lines.index("  OBS")
end = lines.index("  END", start)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    raise SystemExit(f"no SIZE in {args.lef}")
outline = db.Box(0, 0, units(size.group(1)), units(size.group(2)))

pins = {}
supplies = {}
pin = layer = None
supply = False
for line in lines[:start]:
    words = line.split()
    if line.startswith("  PIN "):
        pin = words[1]
        supply = False
    elif words[:1] == ["USE"] and pin:
        supply = words[1] in ("POWER", "GROUND")
    elif words[:1] == ["LAYER"] and pin:
        layer = words[1]
    elif words[:1] == ["RECT"] and pin:
        box = db.Box(*[units(word) for word in words[1:5]])
        (supplies if supply else pins).setdefault(layer, db.Region()).insert(box)
    elif line.startswith("  END "):
        pin = None

obstructions = {}
order = []
for line in lines[start + 1:end]:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
        order.append(layer)
        obstructions[layer] = db.Region()
    elif words[:1] == ["RECT"]:
        obstructions[layer].insert(db.Box(*[units(word) for word in words[1:5]]))

# room round the pins
# The writer leaves each pin, and the wire that leaves it inside the block, in the
# obstruction. Within the clearance of a pin, the obstruction that touches the pin
# is its own net's metal and goes. Metal of other nets there stays, since the
# layout already keeps it apart from the pin.
# The level above routed in the empty band along the slice's edges and there met
# the metal hidden round the pins (run so-t4), so the slice's own layers are closed
# whole but for the room round its pins.
for layer in args.cover:
    if layer not in order:
        order.append(layer)
        obstructions[layer] = db.Region()

output = []
for layer in order:
    region = obstructions[layer].merged()
    all_pins = pins.get(layer, db.Region()) + supplies.get(layer, db.Region())
    if not all_pins.is_empty():
        if layer not in clearance:
            raise SystemExit(f"no spacing rule for {layer} in {args.tech}")
        zones = all_pins.sized(clearance[layer])
        own = (region & zones).merged().interacting(all_pins)
        region = region - own
    if layer in args.cover:
        others = region & pins.get(layer, db.Region()).sized(clearance[layer])
        region = (db.Region(outline) - pins.get(layer, db.Region()).sized(clearance[layer])
                  - supplies.get(layer, db.Region()) + others).merged()
    if region.is_empty():
        continue
    output.append(f"    LAYER {layer} ;")
    for polygon in region.each():
        for trapezoid in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = trapezoid.bbox()
            output.append(f"     RECT  {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines[:start + 1] + output + lines[end:]))

cleared = sorted(layer for layer in order if layer in pins or layer in supplies)
print(f"wrote {args.out}: {' '.join(args.cover) or 'no layer'} closed, obstruction cleared round the pins on {', '.join(cleared)} by "
      + ", ".join(f"{microns(clearance[layer])} um" for layer in cleared))
