# Streams a level's final DEF into GDS and merges the kit's cell and memory
# layouts and, at the top, the engine's GDS (GDS_BLOCKS, empty for the engine).
import os

import pya

tech = pya.Technology()
tech.load(os.environ["GDS_TECH"])
options = tech.load_layout_options
# Absolute LEF and map paths, because the technology file counts relative
# paths from the DEF's folder and silently drops the vias when they miss.
options.lefdef_config.map_file = os.environ["GDS_MAP"]
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top_name = os.environ["GDS_TOP"]
top = layout.cell(top_name)
# KLayout ends with status 0 on sys.exit, so every failure raises instead.
if top is None:
    raise RuntimeError(f"gds: no cell {top_name} in the DEF")

# CELLS AND BLOCKS
# The LEF views are replaced by the kit's layouts and the blocks' GDS. A
# block's GDS holds its own copies of the kit's cells, so a cell read again
# replaces the one before it instead of doubling its shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
blocks = os.environ.get("GDS_BLOCKS", "").split()
for path in os.environ["GDS_CELLS"].split() + blocks:
    layout.read(path, merge)

# CHECK
# Every cell that the level places must have a layout. The kit's memory layouts
# hold a few empty cells of their own, which are left alone.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)
placed = {result.cell(index).name for index in result_top.each_child_cell()}
empty = [name for name in placed if result.cell(name).bbox().empty()]
if empty:
    raise RuntimeError("gds: no layout for " + " ".join(sorted(empty)))
for block in blocks:
    name = os.path.splitext(os.path.basename(block))[0]
    if name not in placed:
        raise RuntimeError(f"gds: {top_name} places no {name}")

result.write(os.environ["GDS_OUT"])
print(f"gds: wrote {os.environ['GDS_OUT']} with {len(placed)} placed cells")
