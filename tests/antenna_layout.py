import os

import pya

# One inverter whose input carries a 600 um Metal2 wire and no diode, a ratio of about 700
# against the rule's 200. With ANTENNA_ACROSS=1 the inverter and a 2 um stub of the wire stand
# in a block of their own, and the rest of the wire is drawn in the parent, as a net that crosses
# an engine's edge.
layout = pya.Layout()
layout.read(os.environ["ANTENNA_CELLS"])
inverter = layout.cell("sg13g2_inv_1")
across = os.environ.get("ANTENNA_ACROSS") == "1"
top = layout.create_cell("antenna_across" if across else "antenna_bad")
holder = layout.create_cell("antenna_block") if across else top
holder.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans()))
if across:
    top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))


def box(left, bottom, right, top_edge):
    return pya.Box(*(round(value / layout.dbu) for value in (left, bottom, right, top_edge)))


# INPUT WIRE
holder.shapes(layout.layer(8, 0)).insert(box(0.31, 1.52, 0.625, 1.85))
holder.shapes(layout.layer(19, 0)).insert(box(0.372, 1.59, 0.562, 1.78))
if across:
    holder.shapes(layout.layer(10, 0)).insert(box(0.32, 1.54, 2.0, 1.84))
    top.shapes(layout.layer(10, 0)).insert(box(1.8, 1.54, 600.0, 1.84))
else:
    top.shapes(layout.layer(10, 0)).insert(box(0.32, 1.54, 600.0, 1.84))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(os.environ["ANTENNA_OUT"])
