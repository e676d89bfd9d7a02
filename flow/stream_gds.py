"""Streams the final DEF to GDS with KLayout, with the cells' own layouts merged in."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--streams", required=True, help="list of tech, lef and gds lines that the final stage wrote")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

files = {"tech": [], "lef": [], "gds": []}
with open(args.streams) as listing:
    for line in listing:
        kind, path = line.split(None, 1)
        files[kind].append(os.path.abspath(path.strip()))
for kind, paths in files.items():
    missing = [path for path in paths if not os.path.exists(path)]
    if not paths or missing:
        sys.exit(f"stream-out: no {kind} file, or missing: {missing}")

# The layer map and reader options are the platform's. Its LEF paths count from the
# DEF's folder, so every LEF is given here by its absolute path instead.
technology = db.Technology()
technology.load(files["tech"][0])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = files["lef"]
config.read_lef_with_def = False
config.macro_layout_files = files["gds"]

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream-out: no cell {args.top} in {args.def_file}")

# Every standard cell must come from the kit's GDS. A cell left with its LEF view alone
# would pass the stream-out and fail sign-off's comparison with the library.
empty = []
for cell in layout.each_cell():
    if "_ASAP7_75t_" in cell.name and cell.bbox().empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"stream-out: {len(empty)} cells have no layout, such as {empty[:5]}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"stream-out: {args.out}, top {args.top}, {sum(1 for _ in layout.each_cell())} cells")
