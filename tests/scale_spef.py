"""Writes a broken copy of a SPEF file with capacitances multiplied by a factor.

Used as a bad input of the flat timing check: an engine whose wires load their drivers many
times over must fail setup, and a lockup latch whose data net alone is loaded must borrow past
its open phase. Ground and coupling capacitances in *CAP sections and the total of each *D_NET
are scaled; resistances stay. With --pin only the net that reaches that pin is scaled.
"""
import argparse
import re


def scale_net(lines, factor):
    """Returns the lines of one *D_NET section with its capacitances scaled, and their count."""
    section = None
    scaled = 0
    result = []
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
            section = keyword if keyword in ("*CAP", "*RES", "*CONN") else (
                None if keyword in ("*END", "*D_NET") else section)
        elif section == "*CAP" and len(fields) in (3, 4) and re.fullmatch(r"\d+", fields[0]):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        result.append(line)
    return result, scaled


def reaches(lines, names, instance, pin):
    """True if a *CONN entry of the section is INSTANCE:PIN, with names from the name map."""
    for line in lines:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "*I" and ":" in fields[1]:
            node, node_pin = fields[1].rsplit(":", 1)
            if node_pin == pin and names.get(node, node).replace("\\", "") == instance:
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--pin", help="INSTANCE:PIN, as in scan_lockup_in_0:D")
    args = parser.parse_args()
    instance, pin = args.pin.rsplit(":", 1) if args.pin else (None, None)
    names = {}
    in_map = False
    net = None
    scaled = 0
    nets = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "*NAME_MAP":
                in_map = True
            elif in_map and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif fields and fields[0].startswith("*") and fields[0] != "*NAME_MAP":
                in_map = False
            if fields and fields[0] == "*D_NET":
                net = [line]
                continue
            if net is None:
                target.write(line)
                continue
            net.append(line)
            if fields and fields[0] == "*END":
                if instance is None or reaches(net, names, instance, pin):
                    net, count = scale_net(net, args.factor)
                    scaled += count
                    nets += 1
                target.writelines(net)
                net = None
        if net is not None:
            raise SystemExit(f"scale_spef: {args.source} ends inside a *D_NET section")
    if not scaled:
        raise SystemExit(f"scale_spef: no capacitance found in {args.source}"
                         + (f" on a net that reaches {args.pin}" if args.pin else ""))
    print(f"scale_spef: {scaled} capacitances on {nets} nets of {args.source} multiplied by {args.factor}")


if __name__ == "__main__":
    main()
