"""Writes a broken copy of the engine's clock figures for one corner, as its view stage writes them.

The latest register and memory arrivals are moved later and the insertion is replaced, as a
deeper or unbalanced engine tree would give them. Used as a bad input of the tree report.
"""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--later-max", type=float, required=True, help="ns added to the latest arrival")
    parser.add_argument("--insertion", type=float, required=True, help="ns of insertion to write")
    args = parser.parse_args()
    changed = 0
    lines = []
    with open(args.source) as source:
        for line in source:
            group = re.fullmatch(rf"{args.corner} (registers|memories) (\d+) ([0-9.]+) ([0-9.]+) ([0-9.]+)\s*", line)
            insertion = re.fullmatch(rf"{args.corner} insertion ([0-9.]+) ns\s*", line)
            if group:
                name, count, low, mean, high = group.groups()
                line = f"{args.corner} {name} {count} {low} {mean} {float(high) + args.later_max:.4f}\n"
                changed += 1
            elif insertion:
                line = f"{args.corner} insertion {args.insertion:.4f} ns\n"
                changed += 1
            lines.append(line)
    if changed != 3:
        raise SystemExit(f"break_clock_figures: expected 3 {args.corner} lines in {args.source}, found {changed}")
    with open(args.target, "w") as target:
        target.writelines(lines)
    print(f"break_clock_figures: wrote {args.target}")


if __name__ == "__main__":
    main()
