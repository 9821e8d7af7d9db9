import argparse
import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_text

# GDS numbers of the metals, and the kit's filler datatype that the fill stage draws on
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILLER = 22

start = time.time()


def log(text):
    print(f"fill into def: {text} ({time.time() - start:.0f} s)", flush=True)


def fail(text):
    print(f"FAIL fill into def: {text}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Copies a DEF with the fill of a filled GDS added as special wiring of a net.")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True, help="the level's top cell, which holds its own fill")
parser.add_argument("--def", dest="def_in", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--net", default="VSS", help="the special net that takes the fill")
parser.add_argument("--layers", nargs="+", default=list(METALS), choices=list(METALS))
args = parser.parse_args()

# DEF
with open(args.def_in) as source:
    text = source.read()
scale = def_text.units(text)
if scale is None:
    fail(f"no UNITS in {args.def_in}")
section = re.search(r"^SPECIALNETS \d+ ;$", text, re.M)
section_end = text.find("\nEND SPECIALNETS", section.end()) if section else -1
if section_end < 0:
    fail(f"no SPECIALNETS section in {args.def_in}")
net = re.compile(rf"^\s*-\s+{re.escape(args.net)}\s", re.M).search(text, section.end(), section_end)
if net is None:
    fail(f"no special net {args.net} in {args.def_in}")
if not re.match(r"[^;]*\+\s*USE\s+GROUND\b", text[net.start():section_end]):
    fail(f"special net {args.net} is not marked USE GROUND in {args.def_in}")
# The statement ends at the first semicolon that stands alone after the net's name.
net_end = re.compile(r"\s;\s*$", re.M).search(text, net.end(), section_end)
if net_end is None:
    fail(f"special net {args.net} has no end in {args.def_in}")
log(f"read {args.def_in}, {scale} units a micron")

# FILL
# Only the top cell's own shapes count. A placed block's fill lies in the block's cell and belongs
# to the block's own extraction.
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")
factor = layout.dbu * scale
if abs(factor - round(factor)) > 1e-9:
    fail(f"GDS unit {layout.dbu} um does not divide the DEF unit of 1/{scale} um")
factor = int(round(factor))

lines = []
counts = {}
widened = 0
for name in args.layers:
    index = layout.find_layer(METALS[name], FILLER)
    counts[name] = 0
    if index is None:
        continue
    region = db.Region(top.shapes(index))
    region.merged_semantics = False
    for polygon in region.each():
        if polygon.is_box():
            box = polygon.bbox()
            # The DEF reader refuses a rectangle whose width and height are both odd, as some cut
            # leftovers are. It is widened by one unit, which keeps the bound pessimistic.
            if box.width() * factor % 2 and box.height() * factor % 2:
                box = db.Box(box.left, box.bottom, box.right + 1, box.top)
                widened += 1
            lines.append(f"      + RECT {name} ( {box.left * factor} {box.bottom * factor} ) "
                         f"( {box.right * factor} {box.top * factor} )")
        else:
            points = " ".join(f"( {point.x * factor} {point.y * factor} )" for point in polygon.each_point_hull())
            lines.append(f"      + POLYGON {name} {points}")
        counts[name] += 1
log("fill shapes " + ", ".join(f"{name} {count}" for name, count in counts.items()) + f", {sum(counts.values())} in all, "
    f"{widened} widened by one unit")

# OUTPUT
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as target:
    target.write(text[:net_end.start()])
    if lines:
        target.write("\n" + "\n".join(lines))
    target.write(text[net_end.start():])
log(f"wrote {args.out} with {sum(counts.values())} fill shapes on {args.net}")
