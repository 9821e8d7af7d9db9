"""Writes a broken copy of a SPEF file with every capacitance multiplied by a factor.

Used as a bad input of the flat timing check: an engine whose wires load their drivers many
times over must fail setup. Ground and coupling capacitances in *CAP sections and the total of
each *D_NET are scaled; resistances stay.
"""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()
    section = None
    scaled = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET" and len(fields) == 3:
                    line = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:.6g}\n"
                section = keyword if keyword in ("*CAP", "*RES", "*CONN") else (
                    None if keyword in ("*END", "*D_NET") else section)
            elif section == "*CAP" and len(fields) in (3, 4) and re.fullmatch(r"\d+", fields[0]):
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            target.write(line)
    if not scaled:
        raise SystemExit(f"scale_spef: no capacitance found in {args.source}")
    print(f"scale_spef: {scaled} capacitances of {args.source} multiplied by {args.factor}")


if __name__ == "__main__":
    main()
