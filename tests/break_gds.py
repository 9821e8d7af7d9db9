import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a GDS with one shape or instance changed.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--move-shape", nargs=3, metavar=("LAYER", "DX_UM", "DY_UM"),
                        help="move the top cell's first shape on LAYER (number/datatype)")
    parser.add_argument("--move-instance", nargs=3, metavar=("CELL", "DX_UM", "DY_UM"),
                        help="move the top cell's first instance of a cell whose name matches CELL")
    parser.add_argument("--add-box", nargs=2, metavar=("LAYER", "CELL"),
                        help="add a 0.2 um square on LAYER at the centre of CELL's outline")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.source)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"break_gds: no cell {options.top} in {options.source}")

    def layer(text):
        number, datatype = (int(value) for value in text.split("/"))
        return layout.layer(number, datatype)

    def vector(dx, dy):
        return db.Vector(round(float(dx) / layout.dbu), round(float(dy) / layout.dbu))

    if options.move_shape:
        name, dx, dy = options.move_shape
        shape = next(iter(top.shapes(layer(name)).each()), None)
        if shape is None:
            sys.exit(f"break_gds: no shape on {name} in {options.top}")
        print(f"break_gds: moved {shape} on {name} in {options.top} by {dx}, {dy} um")
        shape.transform(db.Trans(vector(dx, dy)))

    if options.move_instance:
        pattern, dx, dy = options.move_instance
        instance = next((instance for instance in top.each_inst()
                         if fnmatch.fnmatchcase(layout.cell(instance.cell_index).name, pattern)), None)
        if instance is None:
            sys.exit(f"break_gds: no instance of {pattern} in {options.top}")
        print(f"break_gds: moved {layout.cell(instance.cell_index).name} at {instance.bbox().to_dtype(layout.dbu)} "
              f"in {options.top} by {dx}, {dy} um")
        instance.transform(db.Trans(vector(dx, dy)))

    if options.add_box:
        name, cell_name = options.add_box
        cell = layout.cell(cell_name)
        if cell is None:
            sys.exit(f"break_gds: no cell {cell_name} in {options.source}")
        half = round(0.1 / layout.dbu)
        centre = cell.bbox().center()
        box = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        cell.shapes(layer(name)).insert(box)
        print(f"break_gds: added {box.to_dtype(layout.dbu)} on {name} in {cell_name}")

    layout.write(options.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
