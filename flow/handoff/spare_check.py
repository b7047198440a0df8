import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--spares", required=True, help="spare list of one revision")
parser.add_argument("--defs", nargs="+", required=True, help="routed layouts, one for each level, named for it")
parser.add_argument("--label", required=True)
args = parser.parse_args()


def result(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'} {args.label} {item}: {text}")


def listed(items, count=4):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


# spare list
levels = [os.path.basename(path).removesuffix(".def") for path in args.defs]
spares = {level: {} for level in levels}
unparsed = []
columns = None
for number, line in enumerate(open(args.spares), 1):
    words = line.split()
    if columns is None:
        if words[:2] == ["level", "instance"]:
            columns = len(words)
        continue
    try:
        level, name, cell, cluster, x, y, used = words
        spares[level][name] = (cell, float(x), float(y))
    except (ValueError, KeyError):
        unparsed.append(str(number))

if columns is None:
    result(False, "list", "no table of spares")
elif unparsed:
    result(False, "list", f"{len(unparsed)} lines that are not a spare of {', '.join(levels)}: line {listed(unparsed)}")
else:
    result(True, "list", f"{sum(len(rows) for rows in spares.values())} spares of {', '.join(levels)}")

# spare instances of each layout
for level, path in zip(levels, args.defs):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        result(False, f"{level} spares", f"no units or components in {path}")
        continue
    statements = [statement.split() for statement in section.group(2).split(";")]
    statements = [words for words in statements if words]
    if len(statements) != int(section.group(1)):
        result(False, f"{level} spares", f"{len(statements)} components read, {section.group(1)} declared in {path}")
        continue

    placed = {}
    for words in statements:
        if words[0] != "-" or not words[1].startswith("spare_"):
            continue
        status = next((index for index, word in enumerate(words) if word in ("FIXED", "PLACED", "UNPLACED", "COVER")), None)
        if status is None or words[status] == "UNPLACED":
            placed[words[1]] = (words[2], "UNPLACED", None, None)
        else:
            x, y = (int(words[status + 2]) / int(units.group(1)), int(words[status + 3]) / int(units.group(1)))
            placed[words[1]] = (words[2], words[status], x, y)

    rows = spares[level]
    missing = set(rows) - set(placed)
    unlisted = set(placed) - set(rows)
    wrong = set()
    for name in set(rows) & set(placed):
        cell, x, y = rows[name]
        found_cell, status, found_x, found_y = placed[name]
        if found_cell != cell or status != "FIXED" or abs(found_x - x) > 0.0005 or abs(found_y - y) > 0.0005:
            wrong.add(name)
    item = f"{level} spares"
    if not rows:
        result(False, item, "no spares listed")
    elif missing or unlisted or wrong:
        problems = []
        if missing:
            problems.append(f"{len(missing)} listed but not in the layout ({listed(missing)})")
        if wrong:
            problems.append(f"{len(wrong)} with another cell, status or place ({listed(wrong)})")
        if unlisted:
            problems.append(f"{len(unlisted)} in the layout but not listed ({listed(unlisted)})")
        result(False, item, ", ".join(problems))
    else:
        result(True, item, f"all {len(rows)} listed spares stand FIXED in the layout with their cell and place, and no other")
