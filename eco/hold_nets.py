#!/usr/bin/env python3
import argparse
import re
import sys

from def_nets import net_entries, read_nets


def lef_widths(path):
    """Default wire width of each routing layer, in microns."""
    widths = {}
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = float(words[1].rstrip(";"))
            elif words[:1] == ["END"]:
                layer = None
    return widths


def rule_widths(text):
    """Each non-default rule's wire width by layer, in DEF units."""
    rules = {}
    section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for rule in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            rules[rule.group(1)] = {layer: int(width) for layer, width in
                                    re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rule.group(2))}
    return rules


def wire_shapes(entry, default, rules):
    """The rectangles and vias of a regular net's wiring, as ('rect', layer, box) and ('via', name, layer, x, y)."""
    rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", entry)
    widths = dict(default)
    if rule:
        widths.update(rules.get(rule.group(1), {}))
    routing = re.search(r"\+\s+ROUTED\s(.*)", entry, re.S)
    if not routing:
        return []
    tokens = routing.group(1).replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    shapes = []
    at = 0
    layer = None
    while at < len(tokens):
        token = tokens[at]
        if token == "NEW" or at == 0:
            if token == "NEW":
                at += 1
            layer = tokens[at]
            at += 1
            width = widths[layer]
            if at < len(tokens) and tokens[at] == "TAPER":
                width = default[layer]
                at += 1
            points = []
            continue
        if token == "(":
            close = tokens.index(")", at)
            values = tokens[at + 1:close]
            at = close + 1
            if len(points) and values[0] == "*":
                values[0] = str(points[-1][0])
            if len(points) and len(values) > 1 and values[1] == "*":
                values[1] = str(points[-1][1])
            x, y = int(values[0]), int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            if points:
                x0, y0, e0 = points[-1]
                half = width // 2
                if y == y0:
                    shapes.append(("rect", layer, (min(x, x0) - max(e0, extension), y - half, max(x, x0) + max(e0, extension), y + half)))
                elif x == x0:
                    shapes.append(("rect", layer, (x - half, min(y, y0) - max(e0, extension), x + half, max(y, y0) + max(e0, extension))))
                else:
                    sys.exit(f"hold_nets: a diagonal wire in {entry[:80]}")
            points.append((x, y, extension))
            continue
        if token == "RECT":
            close = tokens.index(")", at)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[at + 2:close])
            x, y, _ = points[-1]
            shapes.append(("rect", layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            at = close + 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
            continue
        if token == "VIRTUAL":
            sys.exit(f"hold_nets: a virtual wire in {entry[:80]}")
        x, y, _ = points[-1]
        shapes.append(("via", token, layer, x, y))
        at += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the edited DEF, with the changed nets unrouted")
    parser.add_argument("target", help="a scratch DEF in which every net but the changed ones is special")
    parser.add_argument("--lef", required=True, help="technology LEF, for the default wire widths")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    options = parser.parse_args()
    options.net = read_nets(options.nets)

    with open(options.source) as source:
        text = source.read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    default = {layer: int(round(width * units)) for layer, width in lef_widths(options.lef).items()}
    rules = rule_widths(text)
    entries, nets = net_entries(text)
    special = re.search(r"^SPECIALNETS\s+(\d+)\s*;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        sys.exit("hold_nets: no SPECIALNETS section")

    # Every regular net but the changed ones moves to the special nets, with its pins and its
    # wiring as fixed rectangles and vias, which the router neither routes nor moves.
    changed = set(options.net)
    kept = []
    held = []
    for name, entry in entries.items():
        if name in changed:
            kept.append(entry)
            changed.discard(name)
            continue
        head = re.split(r"\+\s+(?:ROUTED|NONDEFAULTRULE|USE|SOURCE|WEIGHT)\b", entry, maxsplit=1)[0].rstrip()
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        lines = [head]
        vias = []
        for shape in wire_shapes(entry, default, rules):
            if shape[0] == "rect":
                left, bottom, right, top = shape[2]
                # The reader refuses a special rectangle whose sides are both odd in database
                # units, as some of the router's patches are. One unit more is held in their place.
                if (right - left) % 2 and (top - bottom) % 2:
                    right += 1
                lines.append(f"      + RECT {shape[1]} ( {left} {bottom} ) ( {right} {top} )")
            else:
                vias.append(f"{shape[2]} {default[shape[2]]} ( {shape[3]} {shape[4]} ) {shape[1]}")
        # The reader takes a via of special wiring only as a routing point of a fixed path.
        if vias:
            lines.append("      + FIXED " + "\n      NEW ".join(vias))
        lines.append(f"      + USE {use.group(1) if use else 'SIGNAL'} ;")
        held.append("\n".join(lines))
    if changed:
        sys.exit(f"hold_nets: no net {' '.join(sorted(changed))}")

    special_body = special.group(2) + "\n".join(held) + "\n"
    scratch = (text[:special.start()] + f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n" + special_body
               + text[special.end(2):nets.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n"
               + text[nets.end(2):])
    with open(options.target, "w") as target:
        target.write(scratch)
    print(f"hold_nets: {len(held)} nets held as special wiring, {len(kept)} left to the router")
    return 0


if __name__ == "__main__":
    sys.exit(main())
