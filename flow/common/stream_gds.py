# ==============================================================================
# stream_gds.py: final DEF to GDS with the cells' layouts
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Design from the DEF
# ------------------------------------------------------------------------------

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The LEF views of the cells are dropped and their GDS read in their place.
# The via cells that the reader made from the DEF stay as they are.
masters = set()
for lef in args.lef:
    with open(lef) as lef_text:
        for line in lef_text:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                masters.add(match.group(1))

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()

for gds in args.gds:
    layout.read(gds)

# The cell libraries bring every cell they hold; those that the design does
# not use stand as extra top cells and go
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        continue
    empty.append(cell.name)
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)))

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    sys.exit("more than one top cell: " + " ".join(tops))

# Without time stamps the same layout streams to the same bytes, so digests
# taken at sign-off hold for a later rebuild
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"stream {args.out}: top {top.name}, {layout.cells()} cells")
