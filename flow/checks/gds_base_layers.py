import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

start = time.time()


def fail(text):
    print(f"FAIL gds base layers: {text}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Compares every layer below Metal1 between two GDS files of one level.")
parser.add_argument("--base", required=True, help="the released GDS")
parser.add_argument("--eco", required=True, help="the GDS after the change")
parser.add_argument("--top", required=True, help="the level's top cell")
parser.add_argument("--map", required=True, help="the kit's layer map")
parser.add_argument("--properties", required=True, help="the kit's layer properties")
parser.add_argument("--differences", type=int, default=20, help="how many differences to list")
args = parser.parse_args()

# LAYER MAP
# The map names the routing stack from Metal1 up, with its markers, and nothing below it.
map_numbers = {}
try:
    with open(args.map) as source:
        map_lines = source.read().splitlines()
except OSError as error:
    fail(f"cannot read the layer map: {error}")
for number, line in enumerate(map_lines, 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
        fail(f"cannot read line {number} of the layer map {args.map}: {line.strip()}")
    map_numbers.setdefault(fields[0], set()).add(int(fields[2]))
if "Metal1" not in map_numbers:
    fail(f"the layer map {args.map} names no Metal1")

# LAYER PROPERTIES
# The properties list the kit's layers from the substrate up. Every layer whose first entry comes
# before Metal1's is compared, on its GDS number and every datatype. PWell's drawing purpose is
# listed far below Metal1, so a layer counts by the name of its first entry and not entry by entry.
try:
    entries = ElementTree.parse(args.properties).getroot().iter("properties")
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer properties: {error}")
purpose_names = {}
layer_order = []
layer_numbers = collections.defaultdict(set)
for entry in entries:
    name = entry.findtext("name") or ""
    source = re.match(r"\s*(\d+)/(\d+)\b", entry.findtext("source") or "")
    if not name or not source:
        fail(f"cannot read the entry {name or '(no name)'} of the layer properties {args.properties}")
    layer = name.split(".")[0]
    if layer not in layer_numbers:
        layer_order.append(layer)
    layer_numbers[layer].add(int(source.group(1)))
    purpose_names.setdefault((int(source.group(1)), int(source.group(2))), name)
if "Metal1" not in layer_numbers:
    fail(f"the layer properties {args.properties} list no Metal1")
if layer_numbers["Metal1"] != map_numbers["Metal1"]:
    fail(f"Metal1 is GDS layer {sorted(map_numbers['Metal1'])} in the map and {sorted(layer_numbers['Metal1'])} "
         "in the layer properties")
below = layer_order[:layer_order.index("Metal1")]
base_numbers = {number: layer for layer in below for number in sorted(layer_numbers[layer])}
routing = set().union(*map_numbers.values())
if not base_numbers:
    fail("the layer properties list no layer below Metal1")
if routing & set(base_numbers):
    fail(f"GDS layers {sorted(routing & set(base_numbers))} are below Metal1 in the properties and in the map")
known_numbers = routing | set().union(*layer_numbers.values())


def layer_label(pair):
    return purpose_names.get(pair, f"{base_numbers[pair[0]]}.{pair[1]}") + f" {pair[0]}/{pair[1]}"


# LAYOUTS
class Side:
    def __init__(self, label, path):
        self.label = label
        if not os.path.isfile(path):
            fail(f"no {label} GDS {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read the {label} GDS {path}: {error}")
        self.top = self.layout.cell(args.top)
        if self.top is None:
            fail(f"no top cell {args.top} in the {label} GDS {path}")
        self.dbu = self.layout.dbu

        # Layers
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                fail(f"layer {info} of the {label} GDS has no GDS number")
            if info.layer not in known_numbers:
                fail(f"layer {info.layer}/{info.datatype} of the {label} GDS is in neither the kit's layer map nor its "
                     "layer properties")
            if info.layer in base_numbers:
                self.layers[(info.layer, info.datatype)] = index

        # Cells with base layers
        # A cell counts when it or a cell below it holds a shape on a compared layer. Instances of
        # the others (vias, metal-only cells) are left out, since they draw no base layer.
        reachable = set(self.top.called_cells()) | {self.top.cell_index()}
        self.content = set()
        for index in self.layout.each_cell_bottom_up():
            if index not in reachable:
                continue
            cell = self.layout.cell(index)
            if any(not cell.shapes(layer).is_empty() for layer in self.layers.values()) or \
                    any(child in self.content for child in cell.each_child_cell()):
                self.content.add(index)
        self.cells = {self.layout.cell(index).name: index for index in self.content}
        self.reachable = {self.layout.cell(index).name: index for index in reachable}

        # Placements
        self.placements = collections.Counter({self.top.cell_index(): 1})
        self.instances = {}
        for index in self.layout.each_cell_top_down():
            if index in self.content:
                self.instances[index] = self.read_instances(index)

    def read_instances(self, index):
        keys = collections.Counter()
        boxes = {}
        for instance in self.layout.cell(index).each_inst():
            child = instance.cell_index
            if child not in self.content:
                continue
            array = instance.cell_inst
            self.placements[child] += self.placements[index] * array.size()
            trans = array.cplx_trans
            key = (self.layout.cell(child).name, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)
            if array.is_regular_array():
                key += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
            keys[key] += 1
            boxes.setdefault(key, instance.bbox())
        return keys, boxes

    def shapes(self, name, pair):
        index = self.reachable.get(name)
        if index is None or pair not in self.layers:
            return collections.Counter(), {}
        keys = collections.Counter()
        boxes = {}
        for shape in self.layout.cell(index).shapes(self.layers[pair]).each():
            if shape.is_text():
                text = shape.text
                key = ("text", text.string, text.trans.disp.x, text.trans.disp.y, text.trans.rot, text.trans.is_mirror(),
                       text.size, text.font, int(text.halign), int(text.valign))
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                polygon = shape.polygon
                key = ("polygon", tuple((point.x, point.y) for point in polygon.each_point_hull()),
                       tuple(tuple((point.x, point.y) for point in polygon.each_point_hole(hole))
                             for hole in range(polygon.holes())))
            else:
                key = ("other", str(shape))
            keys[key] += 1
            boxes.setdefault(key, shape.bbox())
        return keys, boxes

    def count(self, pair):
        if pair not in self.layers:
            return 0, 0, 0
        layer = self.layers[pair]
        sizes = {index: self.layout.cell(index).shapes(layer).size() for index in self.content}
        return (sum(sizes.values()), sum(1 for size in sizes.values() if size),
                sum(size * self.placements[index] for index, size in sizes.items()))


base = Side("base", args.base)
eco = Side("ECO", args.eco)
level = args.top
if base.dbu != eco.dbu:
    fail(f"{level}: database unit {base.dbu} um in the base GDS and {eco.dbu} um in the ECO GDS")
dbu = base.dbu
names = sorted(set(base.cells) | set(eco.cells))
print(f"gds base layers {level}: {len(base.cells)} cells with base layers in {args.base}, {len(eco.cells)} in {args.eco}, "
      f"read in {time.time() - start:.0f} s", flush=True)

# COMPARISON
# Equal shapes in every cell that holds base layers, and equal instances of those cells in every
# parent, give equal flattened layers without flattening the top, whose fill and engines would
# make a flat comparison slow.
differences = []


def cells(count):
    return f"{count} cell" if count == 1 else f"{count} cells"


def um(box):
    return str(box.to_dtype(dbu))


def compare(name, what, base_found, eco_found):
    (base_keys, base_boxes), (eco_keys, eco_boxes) = base_found, eco_found
    for keys, other, boxes, side in ((base_keys, eco_keys, base_boxes, "base"), (eco_keys, base_keys, eco_boxes, "ECO")):
        for key, extra in sorted((keys - other).items()):
            item = f"instance of {key[0]}" if what == "instance" else what
            times = f", {extra} times" if extra > 1 else ""
            differences.append(f"{name} {item} {um(boxes[key])} in {side} only{times}")


layer_pairs = sorted(set(base.layers) | set(eco.layers), key=lambda pair: (below.index(base_numbers[pair[0]]), pair))
failed_layers = 0
for pair in layer_pairs:
    first = len(differences)
    for name in names:
        base_found, eco_found = base.shapes(name, pair), eco.shapes(name, pair)
        if base_found[0] != eco_found[0]:
            compare(name, layer_label(pair), base_found, eco_found)
    base_count, base_cells, base_placed = base.count(pair)
    eco_count, eco_cells, eco_placed = eco.count(pair)
    if len(differences) == first:
        print(f"PASS gds base layers {level} {layer_label(pair)}: {eco_count:,} shapes in {cells(eco_cells)} equal, "
              f"{eco_placed:,} placed")
    else:
        failed_layers += 1
        print(f"FAIL gds base layers {level} {layer_label(pair)}: {base_count:,} shapes in base, {eco_count:,} in ECO, "
              f"{len(differences) - first} differ, first in {differences[first]}")
for layer in below:
    if not any(base_numbers[pair[0]] == layer for pair in layer_pairs):
        print(f"gds base layers {level} {layer}: no shapes in either GDS")

first = len(differences)
no_instances = (collections.Counter(), {})
for name in names:
    if name not in base.cells or name not in eco.cells:
        side = base if name in base.cells else eco
        differences.append(f"{name} cell {um(side.layout.cell(name).bbox())} has base layers in {side.label} only")
    base_found = base.instances.get(base.cells.get(name), no_instances)
    eco_found = eco.instances.get(eco.cells.get(name), no_instances)
    if base_found[0] != eco_found[0]:
        compare(name, "instance", base_found, eco_found)
instance_differences = len(differences) - first
base_instances, eco_instances = (sum(sum(keys.values()) for keys, boxes in side.instances.values()) for side in (base, eco))
if instance_differences == 0:
    print(f"PASS gds base layers {level} instances: {eco_instances:,} in {cells(len(eco.cells))} equal")
else:
    print(f"FAIL gds base layers {level} instances: {base_instances:,} in base, {eco_instances:,} in ECO, "
          f"{instance_differences} differ, first in {differences[first]}")

# VERDICT
memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024
for difference in differences[:args.differences]:
    print(f"difference {level}: {difference}")
if len(differences) > args.differences:
    print(f"difference {level}: {len(differences) - args.differences} more not listed")
print(f"gds base layers {level}: compared in {time.time() - start:.0f} s, {memory} MB")
if differences:
    counted = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
    print(f"FAIL gds base layers {level}: {counted}, {failed_layers} of {len(layer_pairs)} layers "
          f"and {instance_differences} in the instances, between {args.base} and {args.eco}")
    sys.exit(1)
print(f"PASS gds base layers {level}: {len(layer_pairs)} layers and the instances of {cells(len(eco.cells))} equal "
      f"between {args.base} and {args.eco}")
