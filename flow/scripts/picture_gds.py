import os
import re

import pya

# LAYOUT
gds = os.environ["PICTURE_GDS"]
top_name = os.environ["PICTURE_TOP"]
target = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"picture: no cell {top_name} in {gds}")
view.select_cell(top.cell_index(), 0)
if os.environ.get("PICTURE_LYP"):
    view.load_layer_props(os.environ["PICTURE_LYP"])
view.max_hier()

# SPARE ISLANDS
# Each island of the DEF's spare cells is framed with a margin, so that it shows at this scale.
def_path = os.environ.get("PICTURE_SPARE_DEF", "")
if def_path:
    margin = float(os.environ.get("PICTURE_SPARE_MARGIN", "12"))
    with open(def_path) as source:
        text = source.read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    islands = {}
    for name, x, y in re.findall(r"^\s*-\s+(spare\d+)_\S+\s+\S+\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        box = islands.setdefault(name, [1e18, 1e18, -1e18, -1e18])
        x, y = int(x) / units, int(y) / units
        islands[name] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    if not islands:
        raise RuntimeError(f"picture: no spare cells in {def_path}")
    marker = layout.layer(1000, 0)
    for left, bottom, right, top_edge in islands.values():
        outer = pya.DBox(left - margin, bottom - margin, right + margin, top_edge + margin)
        inner = pya.DBox(left - margin / 2, bottom - margin / 2, right + margin / 2, top_edge + margin / 2)
        ring = pya.Region(outer.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu))
        top.shapes(marker).insert(ring)
    node = pya.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.name = "spare islands"
    node.fill_color = 0xffffff
    node.frame_color = 0xffffff
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    print(f"picture: {len(islands)} spare islands framed")

view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(target, width, height)
print(f"picture: {target}, {width} x {height}")
