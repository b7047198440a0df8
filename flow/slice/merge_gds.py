import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF for the vias")
parser.add_argument("--gds", action="append", default=[], help="cell layouts")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# layout from the DEF
# The LEF paths are given in full, since the technology file counts its own from the
# folder of the DEF. Cell masters are left as empty cells for the GDS to fill.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
used = set(top.called_cells())

# cell layouts
for gds in args.gds:
    layout.read(gds)

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in used:
    cell = layout.cell(index)
    if cell.bbox().empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"no layout for {cell.name}, allowed")
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {', '.join(sorted(empty)[:10])}")

# no dates in the library header, so that a merge of the same inputs gives the same
# file, and a level that was signed off on it still matches
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"wrote {args.out}: {len(used)} cells under {top.name}")
