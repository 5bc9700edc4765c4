#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="open the process monitor's keep-out in a block abstract")
parser.add_argument("--lef", required=True, help="abstract with every used layer blocked over the block")
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True, help="the platform's LEF to GDS layer map")
parser.add_argument("--keepout", required=True, nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--crossing", nargs="+", default=["Metal5", "TopVia1", "TopMetal1"],
                    help="layers of the block that may cross the keep-out")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# gds layers of each lef layer, drawing and pins only
layers = {}
outline = set()
with open(args.map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, kinds, number, datatype = fields
        if name == "DIEAREA":
            outline.add((int(number), int(datatype)))
        elif not {"NET", "SPNET", "PIN", "LEFPIN", "VIA"}.isdisjoint(kinds.split(",")):
            layers.setdefault(name, set()).add((int(number), int(datatype)))

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"FAIL abstract: {args.gds} has {len(top)} top cells")
top = top[0]
units = round(1 / layout.dbu)
x1, y1, x2, y2 = (round(value * units) for value in args.keepout)
keepout = db.Box(x1, y1, x2, y2)
keepout_region = db.Region(keepout)

# Only the outline and the crossing layers may reach into the keep-out.
allowed = set(outline)
for name in args.crossing:
    allowed |= layers.get(name, set())
found = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    inside = db.Region(top.begin_shapes_rec_touching(index, keepout)) & keepout_region
    if inside.is_empty():
        continue
    key = (info.layer, info.datatype)
    if key not in allowed:
        sys.exit(f"FAIL abstract: {inside.count()} shapes on GDS layer {info.layer}/{info.datatype} "
                 f"inside the keep-out {args.keepout}")
    for name in args.crossing:
        if key in layers.get(name, set()):
            found.setdefault(name, db.Region()).insert(inside)


def rect(box):
    return f"     RECT  {box.left / units:g} {box.bottom / units:g} {box.right / units:g} {box.top / units:g} ;"


with open(args.lef) as handle:
    text = handle.read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not size or not obstruction:
    sys.exit(f"FAIL abstract: no SIZE or OBS in {args.lef}")
die = db.Region(db.Box(0, 0, round(float(size.group(1)) * units), round(float(size.group(2)) * units)))
blocked = re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))

# Each blocked layer keeps the block less the keep-out, and a crossing
# layer also keeps its own shapes inside the keep-out.
lines = ["  OBS"]
for name in blocked + [name for name in args.crossing if name in found and name not in blocked]:
    region = die - keepout_region if name in blocked else db.Region()
    region += found.get(name, db.Region())
    boxes = []
    for polygon in region.merged().decompose_trapezoids_to_region().each():
        box = polygon.bbox()
        if not polygon.is_box():
            sys.exit(f"FAIL abstract: a shape on {name} is not a rectangle")
        boxes.append(box)
    lines.append(f"    LAYER {name} ;")
    lines += [rect(box) for box in sorted(boxes, key=lambda box: (box.bottom, box.left))]
lines.append("  END")

with open(args.out, "w") as handle:
    handle.write(text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():])
summary = ", ".join(f"{name} {found[name].count()} shapes" for name in sorted(found))
print(f"abstract: keep-out {args.keepout} open on every layer but {', '.join(args.crossing)} "
      f"({summary or 'no shapes'} inside)")
