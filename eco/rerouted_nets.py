"""Nets whose wiring differs between two DEF files of one layout, against a list
of the nets that a stage rerouted on purpose."""

import argparse
import re


def wiring(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.M | re.S):
        body = entry.group(2)
        routed = body.find("+ ROUTED")
        nets[entry.group(1).replace("\\", "")] = " ".join(body[routed:].split()) if routed >= 0 else ""
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--listed", nargs="+", required=True, help="files of rerouted net names, one a line")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

start = wiring(arguments.start)
final = wiring(arguments.final)
changed = sorted(name for name in final if start.get(name) != final[name])
removed = sorted(set(start) - set(final))
listed = set()
for path in arguments.listed:
    listed.update(line.strip().replace("\\", "") for line in open(path) if line.strip())
unlisted = [name for name in changed if name not in listed]
unchanged = sorted(name for name in listed if name in final and name not in changed)

with open(arguments.out, "w") as out:
    out.write(f"nets with new wiring: {len(changed)}, of them listed by the stages: {len(changed) - len(unlisted)}\n")
    out.write(f"listed nets whose wiring came out unchanged: {len(unchanged)}\n")
    out.write(f"nets removed: {len(removed)}\n")
    for name in unlisted:
        out.write(f"unlisted {name}\n")
    for name in unchanged:
        out.write(f"unchanged {name}\n")
print(open(arguments.out).read().split("\n", 2)[0])
print(open(arguments.out).read().split("\n", 3)[1])
