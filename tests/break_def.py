#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--move", nargs=3, metavar=("INSTANCE", "DX_UM", "DY_UM"))
    parser.add_argument("--turn", nargs=2, metavar=("INSTANCE", "ORIENTATION"))
    parser.add_argument("--route", nargs=2, metavar=("NET", "LAYER"), help="give a net one wire on LAYER")
    parser.add_argument("--add-cells", nargs=3, metavar=("COUNT", "MASTER", "PREFIX"))
    parser.add_argument("--reconnect", nargs=3, metavar=("INSTANCE", "PIN", "NET"), help="move a pin onto another net")
    options = parser.parse_args()

    with open(options.source) as source:
        text = source.read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))

    def edit_component(name, change):
        pattern = re.compile(r"^(\s*-\s+" + re.escape(name) + r"\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*)(\w+)",
                             re.M)
        found = pattern.search(text)
        if not found:
            sys.exit(f"break_def: no placed component {name}")
        head, x, y, middle, orientation = found.groups()
        x, y, orientation = change(int(x), int(y), orientation)
        return text[:found.start()] + f"{head}{x} {y}{middle}{orientation}" + text[found.end():]

    if options.move:
        name, dx, dy = options.move
        text = edit_component(name, lambda x, y, o: (x + round(float(dx) * units), y + round(float(dy) * units), o))
    if options.turn:
        name, orientation = options.turn
        text = edit_component(name, lambda x, y, o: (x, y, ORIENTATIONS[orientation]))
    if options.route:
        net, layer = options.route
        pattern = re.compile(r"^(\s*-\s+" + re.escape(net) + r"\s(?:[^;]*?))(\s*;)", re.M | re.S)
        nets = re.search(r"^NETS\s+\d+\s*;", text, re.M)
        found = pattern.search(text, nets.end())
        if not found:
            sys.exit(f"break_def: no net {net}")
        wire = f"\n      + ROUTED {layer} ( {10 * units} {10 * units} ) ( {10 * units} {20 * units} )"
        text = text[:found.end(1)] + wire + text[found.end(1):]
    if options.reconnect:
        instance, pin, net = options.reconnect
        nets = re.search(r"^NETS\s+\d+\s*;", text, re.M)
        connection = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")
        found = connection.search(text, nets.end())
        if not found:
            sys.exit(f"break_def: no connection {instance} {pin}")
        text = text[:found.start()] + text[found.end():]
        target = re.compile(r"^(\s*-\s+" + re.escape(net) + r")(\s)", re.M)
        found = target.search(text, nets.end())
        if not found:
            sys.exit(f"break_def: no net {net}")
        text = text[:found.end(1)] + f" ( {instance} {pin} )" + text[found.end(1):]
    if options.add_cells:
        count, master, prefix = int(options.add_cells[0]), options.add_cells[1], options.add_cells[2]
        header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
        lines = "".join(f"    - {prefix}{index} {master} + PLACED ( 0 0 ) N ;\n" for index in range(count))
        end = text.index("END COMPONENTS")
        text = (text[:header.start()] + f"COMPONENTS {int(header.group(1)) + count} ;" + text[header.end():end]
                + lines + text[end:])

    with open(options.target, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
