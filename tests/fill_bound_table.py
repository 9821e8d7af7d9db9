import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = ("slow", "fast")
VARIANTS = ("base", "fill")


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"missing {path}")
    with open(path) as source:
        return source.read()


def figure(text, pattern, path):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Missing(f"no line matching '{pattern}' in {path}")
    return found.groups()


def slack_figures(path):
    text = read(path)
    setup, = figure(text, r"^setup WNS (-?[0-9.]+) ns", path)
    hold, = figure(text, r"^hold WNS (-?[0-9.]+) ns", path)
    borrow = re.search(r"^latches: .*largest borrow ([0-9.]+) ns", text, re.M)
    return {"setup": float(setup), "hold": float(hold), "borrow": float(borrow.group(1)) if borrow else 0.0}


def flat_figures(path):
    found = slack_figures(path)
    insertion, skew = figure(read(path), r"^clk over both levels: \d+ sinks, insertion ([0-9.]+) ns, skew ([0-9.]+) ns", path)
    found.update(insertion=float(insertion), skew=float(skew))
    return found


def tree_figures(path, corner):
    spread, insertion, skew = figure(read(path), rf"^{corner}\s+tap spread ([0-9.]+) ns, insertion ([0-9.]+) ns, "
                                     r"skew ([0-9.]+) ns", path)
    return {"spread": float(spread), "insertion": float(insertion), "skew": float(skew)}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if changed else "")


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [f".. table:: {title}", "", rule, line(header), rule, *map(line, rows), rule, ""]


def text_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [title, line(header), *map(line, rows), ""]


def change(without, filled):
    return f"{1000 * (filled - without):+.0f} ps"


def main():
    parser = argparse.ArgumentParser(description="Writes the fill bound's table from the reports of make fill-bound.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    args = parser.parse_args()
    work = args.work

    try:
        capacitance = {name: json.loads(read(os.path.join(work, f"capacitance_{name}.json")))["pairs"]["nominal"]
                       for name in (args.engine, args.top)}
        engine = {(variant, corner): slack_figures(os.path.join(work, f"engine_{variant}_{corner}.txt"))
                  for variant in VARIANTS for corner in CORNERS}
        flat = {(variant, mode, corner): flat_figures(os.path.join(work, f"flat_{variant}_{mode}_{corner}.txt"))
                for variant in VARIANTS for mode in ("func", "shift") for corner in CORNERS}
        tree = {(variant, corner): tree_figures(os.path.join(work, f"tree_{variant}_{corner}.txt"), corner)
                for variant in VARIANTS for corner in CORNERS}
        steps = [line.split() for line in read(os.path.join(work, "steps.txt")).splitlines() if line.strip()]
        inputs = [(os.path.basename(path), digest(path)) for path in args.inputs]
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"FAIL fill bound table: {error}")
        sys.exit(1)

    # TABLES
    capacitance_header = ["level", "nets", "without", "with", "added", "clock nets without", "with", "added"]
    capacitance_rows = []
    for name, entry in capacitance.items():
        capacitance_rows.append([name, entry["nets"], f"{entry['without_pf']:.2f}", f"{entry['with_pf']:.2f}",
                                 f"{entry['gain_percent']:+.1f}%", f"{entry['clock_without_pf']:.2f}",
                                 f"{entry['clock_with_pf']:.2f}", f"{entry['clock_gain_percent']:+.1f}%"])

    slack_header = ["timing", "corner", "setup without", "with", "change", "hold without", "with", "change"]
    slack_rows = []
    sources = [(f"{args.engine} alone, func", lambda variant, corner: engine[(variant, corner)])]
    sources += [(f"flat, {mode}", lambda variant, corner, mode=mode: flat[(variant, mode, corner)]) for mode in ("func", "shift")]
    for label, lookup in sources:
        for corner in CORNERS:
            without, filled = lookup("base", corner), lookup("fill", corner)
            slack_rows.append([label, corner, f"{without['setup']:+.3f}", f"{filled['setup']:+.3f}",
                               change(without["setup"], filled["setup"]), f"{without['hold']:+.3f}",
                               f"{filled['hold']:+.3f}", change(without["hold"], filled["hold"])])

    clock_header = ["corner", "insertion without", "with", "skew without", "with", "tap spread without", "with",
                    "tree insertion without", "with"]
    clock_rows = []
    for corner in CORNERS:
        base, filled = flat[("base", "func", corner)], flat[("fill", "func", corner)]
        tree_base, tree_fill = tree[("base", corner)], tree[("fill", corner)]
        clock_rows.append([corner, f"{base['insertion']:.3f}", f"{filled['insertion']:.3f}", f"{base['skew']:.3f}",
                           f"{filled['skew']:.3f}", f"{tree_base['spread']:.3f}", f"{tree_fill['spread']:.3f}",
                           f"{tree_base['insertion']:.3f}", f"{tree_fill['insertion']:.3f}"])

    borrow_header = ["timing", "corner", "largest latch borrow without", "with"]
    borrow_rows = [[f"{args.engine} alone, func", corner, f"{engine[('base', corner)]['borrow']:.3f}",
                    f"{engine[('fill', corner)]['borrow']:.3f}"] for corner in CORNERS]
    borrow_rows += [["flat, func", corner, f"{flat[('base', 'func', corner)]['borrow']:.3f}",
                     f"{flat[('fill', 'func', corner)]['borrow']:.3f}"] for corner in CORNERS]

    source = commit()
    digests = ", ".join(f"{name} {value}" for name, value in inputs)
    tables = [("Net capacitance of the nominal extraction, without and with fill as grounded metal (pF)",
               capacitance_header, capacitance_rows),
              ("Worst slack without and with fill (ns)", slack_header, slack_rows),
              ("clk over both levels from flat timing, func mode, and the tree report's tap spread and insertion (ns)",
               clock_header, clock_rows),
              ("Largest borrow of a scan lockup latch (ns)", borrow_header, borrow_rows)]

    lines = [".. Generated by make fill-bound (tests/fill_bound.mk), which extracts both levels without and with",
             "   their fill as grounded metal and times them at the slow and the fast corner. Do not edit.",
             f"   Commit {source}. Inputs: {digests}.", ""]
    for title, header, rows in tables:
        lines += rst_table(title, header, rows)
    with open(args.table, "w") as target:
        target.write("\n".join(lines).rstrip() + "\n")

    report = [f"Fill bound, commit {source}", f"Inputs: {digests}", ""]
    for title, header, rows in tables:
        report += text_table(title, header, rows)
    report += text_table("Steps", ["step", "seconds", "peak MB"], [[step[0], step[1], step[3]] for step in steps])
    with open(args.report, "w") as target:
        target.write("\n".join(report))
    print("\n".join(report))


main()
