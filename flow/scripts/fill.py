# Adds metal and active fill to one level's GDS, as plain shapes on the kit's
# filler datatype in the level's top cell.
import os
import re
import sys
import time

try:
    import pya
except ImportError:
    import klayout.db as pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_text

start = time.time()

# SETTINGS
source = os.environ["FILL_IN"]
target = os.environ["FILL_OUT"]
report_path = os.environ["FILL_REPORT"]
top_name = os.environ["FILL_TOP"]
def_path = os.environ["FILL_DEF"]
macro_names = set(os.environ.get("FILL_MACROS", "").split())
block_names = set(os.environ.get("FILL_BLOCKS", "").split())
layer_names = os.environ["FILL_LAYERS"].split()
block_layers = set(os.environ.get("FILL_OVER_BLOCKS", "").split())
threads = int(os.environ.get("FILL_THREADS", "4"))
strap_layer = os.environ.get("FILL_STRAP_LAYER", "")
strap_values = [float(word) for word in os.environ.get("FILL_STRAPS", "").split()]

FILLER = 22
WINDOW = 800.0
WINDOW_STEP = 400.0

# LAYERS
# GDS numbers of the kit's drawn layers
ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, SALBLOCK, TRANS = (1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (26, 0)
NWELL, NBULAY, PWELL_BLOCK = (31, 0), (32, 0), (46, 21)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
STACK = list(METALS)

# Each layer's fill: its patterns (width, height, x pitch and y pitch in um, a y pitch of
# None meaning the row height) and what it keeps away from (layers and space in um). A layer
# with a target takes, in each tile, the sparsest of its patterns that reaches the target, or
# else the densest and then its leftovers. A layer without one takes every pattern in turn and
# then its leftovers. Leftovers are the squares of a finer pattern cut to the free area, kept
# where the cut piece is a rectangle of the minimum width. Fill shapes keep fill_space between
# them, and edge from the die edge. Every space is the kit's rule plus 0.05 um.
SPECS = {
    "Activ": dict(
        number=1, device=True, target=None, patterns=[(4.0, 4.0, 4.6, 4.6), (2.0, 2.0, 2.6, 2.6)],
        leftovers=(1.5, 1.5, 2.0, 2.0), width=1.0, fill_space=0.5, edge=1.0,
        obstacles=[([ACTIV], 0.45), ([CONT, GATPOLY], 1.15), ([NWELL, NBULAY, TRANS], 1.05), ([PWELL_BLOCK], 1.55)]),
    "GatPoly": dict(
        number=5, device=True, target=None, patterns=[(4.0, 4.0, 4.9, 4.9), (2.0, 2.0, 2.9, 2.9)],
        leftovers=(1.2, 1.2, 2.1, 2.1), width=0.7, fill_space=0.9, edge=1.0,
        obstacles=[([ACTIV, GATPOLY, CONT, PSD, NSD_BLOCK, SALBLOCK], 1.15), ([NWELL, NBULAY, TRANS], 1.15)]),
}
for name, number in METALS.items():
    if name.startswith("Top"):
        SPECS[name] = dict(patterns=[(8.0, 8.0, pitch, pitch) for pitch in (16.0, 14.0, 13.0, 12.0, 11.5)],
                           leftovers=(8.0, 8.0, 11.5, 11.5), width=5.0, space=3.05, fill_space=3.5, edge=1.5, target=0.40)
    else:
        SPECS[name] = dict(patterns=[(2.0, 2.0, pitch, pitch) for pitch in (4.0, 3.6, 3.3, 3.0, 2.8, 2.6, 2.5)],
                           leftovers=(1.5, 1.5, 2.0, 2.0), width=1.0, space=0.45, fill_space=0.5, edge=1.0, target=0.43)
    SPECS[name].update(number=number, device=False, obstacles=[([(number, 0), (number, 2)], SPECS[name].pop("space"))])
# Metal1 runs between the rails of the rows, with 0.52 um to each 0.44 um rail.
SPECS["Metal1"]["patterns"] = [(2.0, 2.3, pitch, None) for pitch in (4.0, 3.3, 2.8, 2.5)]

# Clock wires keep a wider space than the rule, so that fill adds little coupling to the trees.
CLOCK_SPACE = {name: 6.0 if name.startswith("Top") else 1.0 for name in METALS}
# Memories obstruct Metal1 to Metal4. Fill at the top stays this far outside the engines, which
# carry their own fill, and the engines keep theirs an edge margin inside their outline.
MACRO_SPACE = 1.0
BLOCK_SPACE = {"TopMetal1": 3.0}
BLOCK_SPACE_DEFAULT = 2.0
WIRE_WIDTH = {"Metal1": 0.16, "TopMetal1": 1.64, "TopMetal2": 2.0}
WIRE_WIDTH_DEFAULT = 0.2
VIA_HALF = 0.5


def log(text):
    print(f"fill: {text} ({time.time() - start:.0f} s)", flush=True)


# LAYOUT
layout = pya.Layout()
layout.read(source)
top = layout.cell(top_name)
# KLayout ends with status 0 on sys.exit, so every failure raises instead.
if top is None:
    raise RuntimeError(f"fill: no cell {top_name} in {source}")
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def snap(value):
    return int(round(value / dbu / 5.0)) * 5


# DEF: DIE AND CLOCK WIRES
# Every net marked USE CLOCK, its wire segments with their width, its patches and
# its vias, as boxes on their metal.
clock_boxes = {name: [] for name in METALS}


def add_box(layer, left, bottom, right, top_edge):
    if layer in clock_boxes:
        clock_boxes[layer].append(pya.Box(min(left, right), min(bottom, top_edge), max(left, right), max(bottom, top_edge)))


def via_layers(name, current):
    match = re.match(r"(?i)(top)?via(\d)", name)
    if not match:
        at = STACK.index(current)
        return STACK[max(at - 1, 0):at + 2]
    lower = int(match.group(2)) + (4 if match.group(1) else 0)
    return STACK[lower - 1:lower + 1]


def clock_routes(text, scale):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    layer, last, at = None, None, 0
    while at < len(tokens):
        token = tokens[at]
        if token in ("ROUTED", "FIXED", "COVER", "NEW") and at + 1 < len(tokens):
            layer, last, width = tokens[at + 1], None, None
            at += 2
            if at < len(tokens) and re.fullmatch(r"\d+", tokens[at]):
                width = int(tokens[at]) / scale
                at += 1
            half = units((width or WIRE_WIDTH.get(layer, WIRE_WIDTH_DEFAULT)) / 2)
            continue
        if token == "+":
            layer = None
        elif layer and token == "(":
            close = tokens.index(")", at)
            words = tokens[at + 1:close]
            x = last[0] if words[0] == "*" else units(int(words[0]) / scale)
            y = last[1] if words[1] == "*" else units(int(words[1]) / scale)
            if last is not None:
                add_box(layer, min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half)
            last = (x, y)
            at = close
        elif layer and token == "RECT" and last is not None:
            close = tokens.index(")", at)
            dx1, dy1, dx2, dy2 = (units(int(word) / scale) for word in tokens[at + 2:close])
            add_box(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
            at = close
        elif layer and token in ("TAPER", "VIRTUAL"):
            pass
        elif layer and token in ("TAPERRULE", "STYLE", "MASK"):
            at += 1
        elif layer and last is not None and re.fullmatch(r"[A-Za-z]\w*", token):
            reach = max(units(VIA_HALF), half)
            for via_layer in via_layers(token, layer):
                add_box(via_layer, last[0] - reach, last[1] - reach, last[0] + reach, last[1] + reach)
        at += 1


with open(def_path) as def_file:
    def_source = def_file.read()
scale = def_text.units(def_source)
die_box = def_text.die_area(def_source)
if scale is None or die_box is None:
    raise RuntimeError(f"fill: no UNITS or no DIEAREA in {def_path}")
die = pya.Box(*(units(value / scale) for value in die_box))
row_positions = {units(row[2] / scale) for row in def_text.rows(def_source)}
if len(row_positions) < 2:
    raise RuntimeError(f"fill: no rows in {def_path}")
clock_nets = 0
for net, text in def_text.statements(def_source, "NETS"):
    if re.search(r"\+\s*USE\s+CLOCK\b", text):
        clock_nets += 1
        clock_routes(text, scale)
row_origin = min(row_positions)
row_pitch = min(b - a for a, b in zip(sorted(row_positions), sorted(row_positions)[1:]))
if not clock_nets:
    raise RuntimeError(f"fill: no net marked USE CLOCK in {def_path}")
log(f"{clock_nets} clock nets, {sum(map(len, clock_boxes.values()))} clock wire boxes")

# INSTANCES
# Outlines of every placed cell (device fill stays outside them), of the memories and of
# the hardened blocks. The router's via cells are not instances of the netlist.
outlines, macros, blocks, block_indexes = pya.Region(), pya.Region(), pya.Region(), []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
    if name in macro_names:
        macros.insert(instance.bbox())
    if name in block_names:
        blocks.insert(instance.bbox())
        block_indexes.append(instance.cell_index)
for name in block_names:
    if layout.cell(name) is None:
        raise RuntimeError(f"fill: {top_name} places no {name}")
block_indexes = sorted(set(block_indexes))
for region in (outlines, macros, blocks):
    region.merged_semantics = False


def raw(region):
    region.merged_semantics = False
    return region


# DENSITY
# The kit's density deck measures over the top cell's extent, with 800 um windows at
# 400 um steps from its lower left corner, and a column and a row of windows that end at
# its right and top edges. Areas are summed over 400 um tiles, one grid for each start.
class TileAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, tile, value, unit, clip):
        self.areas[(column, row)] = value * unit * unit


chip = top.bbox()
chip_area = chip.area() * dbu * dbu
step, window = units(WINDOW_STEP), units(WINDOW)
window_columns = max(1 + (chip.width() - window) // step, 1)
window_rows = max(1 + (chip.height() - window) // step, 1)
tile_columns, tile_rows = -(-chip.width() // step), -(-chip.height() // step)
right = chip.left + max(chip.width() - window, 0)
upper = chip.bottom + max(chip.height() - window, 0)
grids = {"base": (chip.left, chip.bottom, tile_columns, tile_rows)}
if chip.width() > window + (window_columns - 1) * step:
    grids["right"] = (right, chip.bottom, 2, tile_rows)
if chip.height() > window + (window_rows - 1) * step:
    grids["top"] = (chip.left, upper, tile_columns, 2)
# The deck's corner takes two windows, the upper one clipped at the top edge.
if "right" in grids or "top" in grids:
    grids["corner"] = (right, upper, 2, 3)

windows = [("base", column, row) for column in range(window_columns) for row in range(window_rows)]
if "right" in grids:
    windows += [("right", 0, row) for row in range(window_rows)]
if "top" in grids:
    windows += [("top", column, 0) for column in range(window_columns)]
if "corner" in grids:
    windows += [("corner", 0, 0), ("corner", 0, 1)]


def tile_areas(sources):
    areas = {}
    for grid, (left, bottom, columns, rows) in grids.items():
        processor = pya.TilingProcessor()
        processor.dbu = dbu
        processor.threads = threads
        processor.tile_size(WINDOW_STEP, WINDOW_STEP)
        processor.tile_origin(left * dbu, bottom * dbu)
        processor.tiles(columns, rows)
        for at, source_args in enumerate(sources):
            processor.input(f"shapes{at}", *source_args)
        receiver = TileAreas()
        processor.output("areas", receiver)
        shapes = " + ".join(f"shapes{at}" for at in range(len(sources)))
        processor.queue(f"_output(areas, to_f(({shapes}).area(_tile.bbox)))")
        processor.execute(f"density {grid}")
        areas[grid] = receiver.areas
    return areas


def window_densities(drawn, fill):
    densities = []
    for grid, column, row in windows:
        left, bottom = grids[grid][0] + column * step, grids[grid][1] + row * step
        area = (pya.Box(left, bottom, left + window, bottom + window) & chip).area() * dbu * dbu
        tiles = [(column + dx, row + dy) for dx in (0, 1) for dy in (0, 1)]
        densities.append(sum(drawn[grid].get(tile, 0.0) + fill[grid].get(tile, 0.0) for tile in tiles) / area)
    return densities


# FILL
# Squares are laid out tile by tile, each tile's pattern starting half a gap inside it,
# so tiles can take different patterns and each square lies in exactly one tile. Tiles
# are a whole number of rows high and start on a row, which keeps Metal1 between the
# rails. The results are joined in tile order.
FILL_TILE = 100.0


class TileRegions(pya.TileOutputReceiver):
    def __init__(self):
        self.regions = {}

    def put(self, column, row, tile, value, unit, clip):
        self.regions[(row, column)] = value.dup()


class TileValues(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, column, row, tile, value, unit, clip):
        self.values[(row, column)] = value * unit * unit


tile_width = units(FILL_TILE)
tile_height = row_pitch * max(round(FILL_TILE / (row_pitch * dbu)), 1)
tile_left = die.left
tile_bottom = row_origin - -(-(row_origin - die.bottom) // tile_height) * tile_height
fill_columns = -(-(die.right - tile_left) // tile_width)
fill_rows = -(-(die.top - tile_bottom) // tile_height)
scratch = pya.Layout()
scratch.dbu = dbu
scratch_index = scratch.layer(1, 0)


def tile_box(column, row):
    left, bottom = tile_left + column * tile_width, tile_bottom + row * tile_height
    return pya.Box(left, bottom, left + tile_width, bottom + tile_height)


def squares(pattern, tiles):
    width, height, pitch_x, pitch_y = (snap(value) if value is not None else row_pitch for value in pattern)
    square, one_tile, holder = scratch.create_cell("square"), scratch.create_cell("tile"), scratch.create_cell("grid")
    square.shapes(scratch_index).insert(pya.Box(0, 0, width, height))
    offset = pya.Vector(snap((pitch_x - width) * dbu / 2), snap((pitch_y - height) * dbu / 2))
    one_tile.insert(pya.CellInstArray(square.cell_index(), pya.Trans(offset), pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y),
                                      tile_width // pitch_x, tile_height // pitch_y))
    for column, row in tiles:
        holder.insert(pya.CellInstArray(one_tile.cell_index(), pya.Trans(tile_box(column, row).p1 - pya.Point())))
    # A region made from an iterator reads its layout lazily, so the squares are copied.
    result = raw(pya.Region())
    result.insert(holder.begin_shapes_rec(scratch_index))
    for cell in (holder, one_tile, square):
        cell.delete()
    return result


def um2(region):
    return region.area() * dbu * dbu


def layer_shapes(number, over_blocks):
    index = layout.find_layer(*number)
    if index is None:
        return None
    iterator = top.begin_shapes_rec(index)
    if block_indexes and not over_blocks:
        iterator.unselect_cells(block_indexes)
    return iterator


# A block below the top's straps has none of that metal itself, yet its density deck asks for
# it. Its fill then lies in rows of squares that stay clear of the top's straps in every one of
# its placements. FILL_STRAPS gives the pitch, the square width and the centres of the rows in um.
def strap_fill(box, obstacles, fill_space):
    pitch, width, centres = units(strap_values[0]), snap(strap_values[1]), [units(value) for value in strap_values[2:]]
    spacing = width + snap(fill_space)
    placed = raw(pya.Region())
    for centre in centres:
        low = centre - width // 2 + -(-(box.bottom - centre + width // 2) // pitch) * pitch
        for bottom in range(low, box.top - width + 1, pitch):
            for left in range(box.left, box.right - width + 1, spacing):
                placed.insert(pya.Box(left, bottom, left + width, bottom + width))
    for shapes, space in obstacles:
        placed = raw(placed.not_interacting(raw(pya.Region(shapes)).sized(units(space))))
    return placed, f"{strap_values[1]:g} x {strap_values[1]:g} in bands {strap_values[1]:g} wide at {strap_values[0]:g} pitch"


fills, results = {}, []
for name in layer_names:
    spec = SPECS[name]
    over_blocks = name in block_layers or blocks.is_empty()
    drawn_index = layout.find_layer(spec["number"], 0)

    # obstacles
    area_box = die.enlarged(-units(spec["edge"]), -units(spec["edge"]))
    obstacles = [(layer_shapes((spec["number"], FILLER), True), spec["fill_space"])]
    for numbers, space in spec["obstacles"]:
        obstacles += [(shapes, space) for shapes in (layer_shapes(number, over_blocks) for number in numbers) if shapes]
    if clock_boxes.get(name):
        obstacles.append((raw(pya.Region(clock_boxes[name])), CLOCK_SPACE[name]))
    if spec["device"]:
        obstacles.append((outlines, 0.0))
    # GatPoly fill over Activ fill would draw a transistor, so it keeps the space it keeps to Activ.
    if name == "GatPoly" and "Activ" in fills:
        obstacles.append((fills["Activ"], 1.15))
    if name in ("Metal1", "Metal2", "Metal3", "Metal4"):
        obstacles.append((macros, MACRO_SPACE))
    if not over_blocks:
        obstacles.append((blocks, BLOCK_SPACE.get(name, BLOCK_SPACE_DEFAULT)))
    obstacles = [(shapes, space) for shapes, space in obstacles if shapes is not None]

    # A block's fill on a layer that the top draws over it must lie under the top's metal or
    # keep the rule's space from it, which holds only while the block's bands match the straps.
    if over_blocks and block_indexes and layout.find_layer(spec["number"], FILLER) is not None:
        own = layer_shapes((spec["number"], 0), False)
        drawn_here = raw(pya.Region(own)) if own else raw(pya.Region())
        stray = raw(pya.Region(layer_shapes((spec["number"], FILLER), True))).not_inside(drawn_here.merged()) \
            .interacting(drawn_here.sized(units(spec["obstacles"][0][1])))
        if not stray.is_empty():
            raise RuntimeError(f"fill: {stray.count()} {name} fill shapes of the blocks meet the top's {name} "
                               f"off its shapes, near {stray.bbox().center().to_dtype(dbu)} um")

    if name == strap_layer:
        fill, pattern = strap_fill(area_box, obstacles, spec["fill_space"])
        fills[name] = fill
    else:
        # candidates
        # Tiles inside a block get nothing, and device fill goes only where no cell stands.
        tiles = []
        for row in range(fill_rows):
            for column in range(fill_columns):
                box = tile_box(column, row)
                if over_blocks or not pya.Region(box).inside(blocks).count():
                    tiles.append((column, row))
        patterns = spec["patterns"] + [spec["leftovers"]]
        inside_die = pya.Region(area_box)
        candidates = [raw(squares(pattern, tiles).inside(inside_die)) for pattern in patterns]
        if spec["device"]:
            cells = outlines.merged()
            candidates = [raw(region.not_interacting(outlines)) for region in candidates[:-1]] + [raw(candidates[-1].not_inside(cells))]

        # placement
        processor = pya.TilingProcessor()
        processor.dbu = dbu
        processor.threads = threads
        processor.tile_size(tile_width * dbu, tile_height * dbu)
        processor.tile_origin(tile_left * dbu, tile_bottom * dbu)
        processor.tiles(fill_columns, fill_rows)
        reach = max(space for _, space in obstacles) + 0.1
        processor.tile_border(reach, reach)
        terms = []
        for at, (shapes, space) in enumerate(obstacles):
            processor.input(f"obstacle{at}", shapes)
            processor.var(f"space{at}", units(space))
            terms.append(f"obstacle{at}.sized(space{at})" if space else f"obstacle{at}")
        if drawn_index is not None:
            processor.input("drawn", layout, top.cell_index(), drawn_index)
        processor.var("fill_space", units(spec["fill_space"]))
        processor.var("half_width", units(spec["width"] / 2))
        receivers = [TileRegions() for _ in patterns]
        drawn_areas = TileValues()
        processor.output("drawn_area", drawn_areas)
        statements = []
        for at, candidate in enumerate(candidates):
            processor.input(f"squares{at}", candidate)
            processor.output(f"placed{at}", receivers[at])
            statements.append(f"var candidates{at} = squares{at}.inside(_tile)")
        empty = " && ".join(f"candidates{at}.is_empty" for at in range(len(candidates)))
        statements.append(f"var blocked = ({empty}) ? candidates0 : ({' + '.join(terms)})")
        last = len(spec["patterns"]) - 1
        for at in range(len(candidates)):
            earlier = range(at) if spec["target"] is None else range(last, at)
            blocked = "blocked" + "".join(f" + placed_shapes{before}.sized(fill_space)" for before in earlier)
            if at <= last:
                statements.append(f"var placed_shapes{at} = candidates{at}.not_interacting({blocked})")
            else:
                statements.append(f"var placed_shapes{at} = (candidates{at} - ({blocked})).sized(-half_width).sized(half_width).rectangles")
            statements.append(f"_output(placed{at}, placed_shapes{at}, false)")
        statements.append("_output(drawn_area, to_f(drawn.area(_tile.bbox)))" if drawn_index is not None
                          else "_output(drawn_area, 0.0)")
        processor.queue("; ".join(statements))
        processor.execute(f"fill {name}")

        # choice
        fill, counts = raw(pya.Region()), [0] * len(patterns)
        for column, row in tiles:
            key = (row, column)
            placed = [receiver.regions.get(key, pya.Region()) for receiver in receivers]
            if spec["target"] is None:
                chosen = list(range(len(patterns)))
            else:
                area = (tile_box(column, row) & die).area() * dbu * dbu
                chosen = list(range(last, len(patterns)))
                for at in range(last + 1):
                    if (drawn_areas.values.get(key, 0.0) + um2(placed[at])) / area >= spec["target"]:
                        chosen = [at]
                        break
            for at in chosen:
                fill += placed[at]
                counts[at] += 1
        fills[name] = fill
        pattern = ", ".join(f"{pattern[0]:g} x {pattern[1]:g} at {pattern[2]:g} x {pattern[3] or row_pitch * dbu:g}"
                            + (" cut" if at > last else "") + f" in {count} tiles"
                            for at, (pattern, count) in enumerate(zip(patterns, counts)) if count)

    # density
    # Density counts the drawn layer and the fill that the blocks bring.
    present = [index for index in (drawn_index, layout.find_layer(spec["number"], FILLER)) if index is not None]
    drawn = tile_areas([(layout, top.cell_index(), index) for index in present]) if present else {grid: {} for grid in grids}
    added = tile_areas([(fill,)])
    drawn_total, fill_total = sum(drawn["base"].values()), sum(added["base"].values())
    densities = window_densities(drawn, added)
    results.append((name, drawn_total / chip_area, (drawn_total + fill_total) / chip_area, min(densities), max(densities),
                    fill.count(), pattern))
    log(f"{name}: {fill.count()} squares, {pattern}, global {100 * drawn_total / chip_area:.2f}% before, "
        f"{100 * (drawn_total + fill_total) / chip_area:.2f}% after, windows {100 * min(densities):.2f}% to "
        f"{100 * max(densities):.2f}%")

# OUTPUT
for name in layer_names:
    top.shapes(layout.layer(SPECS[name]["number"], FILLER)).insert(fills[name])
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)

# REPORT
lines = [f"Fill of {top_name}, generated by flow/scripts/fill.py from {os.path.basename(source)}.",
         f"Chip {chip.width() * dbu:g} x {chip.height() * dbu:g} um, {len(windows)} windows of {WINDOW:g} um.",
         "",
         f"{'layer':<10} {'before':>8} {'after':>8} {'lowest':>8} {'highest':>8} {'shapes':>9}  patterns (um)"]
for name, before, after, lowest, highest, count, pattern in results:
    lines.append(f"{name:<10} {100 * before:7.2f}% {100 * after:7.2f}% {100 * lowest:7.2f}% {100 * highest:7.2f}% "
                 f"{count:9d}  {pattern}")
lines += ["",
          "before and after: global density over the chip.",
          "lowest and highest: 800 um windows after fill.",
          f"Time: {time.time() - start:.0f} s."]
os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
log(f"wrote {target}")
