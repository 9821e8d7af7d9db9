"""Writes the manifest of the hand-off views: each file with its level, kind, corner or mode, size
and SHA-256, and the commit that the views were built from. Every expected view must be present,
and no other file may stand beside them."""
import argparse
import hashlib
import os
import subprocess
import sys

NOTES = """\
Notes
-----

- The GDS is the fill stage's output: the final DEF streamed with the kit's cell and memory
  layouts merged in, and at the top with the engine's GDS, then metal and active fill drawn in
  the level's own top cell.
- The LEF is an abstract of the final database, with every pin on its layer, the supply pins
  (the engine's on TopMetal1, the top's on TopMetal2) and every occupied layer obstructed.
- Each Liberty view is written in a router session of its own, timed with the extracted wires
  and the built clock tree, from the func constraints without set_driving_cell and with scan_en
  free, so the scan arcs are included. Delays are given without the 5% on-chip variation derate
  and timing checks with it, so the chip applies the same derate to cell and net delays only, as
  the SDC here does. The top's slow and fast views are compared with flat timing by the own
  check ``check-liberty``.
- The netlists are the final ones without fill cells. The top's file holds both ``{top}`` and
  ``{block}``, which it places four times.
- The project's extraction rules hold one nominal corner, so each level has one extraction from
  its final stage, listed for the slow, typical and fast corners alike. The sign-off command
  times slow with max RC and fast with min RC from the same rules, with the capacitance scaled by
  1.12 and 0.88, and no such scaling is applied here. The engine's SPEF is read onto each engine
  instance of the top with ``read_spef -path``.
- Each SDC holds one mode's constraints as sign-off reads them, read on the routed database with
  its wires and written back with every value resolved. Port delays refer by ``-reference_pin``
  to the register clock pin nearest the mean clock arrival at the slow, typical and fast corners
  together. No file of the project or of the sign-off command is needed to read them, and
  ``check-handoff-sdc`` reads each one from the hand-off netlist alone.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def expected_views(level, corners, modes):
    views = {
        f"{level}.gds": ("GDS", ""),
        f"{level}.lef": ("LEF", ""),
        f"{level}.v": ("netlist", ""),
        f"{level}_nominal.spef": ("SPEF", "slow, typ, fast (nominal RC)"),
    }
    for corner, name in corners:
        views[f"{level}_{name}.lib"] = ("Liberty", corner)
    for mode in modes:
        views[f"{level}.{mode}.sdc"] = ("SDC", mode)
    return views


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with one subfolder for each level")
    parser.add_argument("--levels", nargs="+", required=True, help="the block first, then the top")
    parser.add_argument("--corner", action="append", required=True, help="role=name, such as slow=slow_1p08V_125C")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    corners = [tuple(entry.split("=", 1)) for entry in arguments.corner]

    rows = [("level", "view", "corner or mode", "file", "bytes", "SHA-256")]
    problems = []
    for level in arguments.levels:
        folder = os.path.join(arguments.views, level)
        present = set(os.listdir(folder)) if os.path.isdir(folder) else set()
        views = expected_views(level, corners, arguments.modes)
        problems += [f"{level}: missing {name}" for name in sorted(set(views) - present)]
        problems += [f"{level}: unexpected file {name}" for name in sorted(present - set(views))]
        for name, (kind, role) in sorted(views.items(), key=lambda item: (item[1][0], item[0])):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                continue
            if os.path.getsize(path) == 0:
                problems.append(f"{level}: {name} is empty")
            rows.append((level, kind, role, f"``{name}``", f"{os.path.getsize(path):,}", sha256(path)))
    if problems:
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        sys.exit(1)

    commit = git("rev-parse", "--short", "HEAD")
    state = "a clean tree" if not git("status", "--porcelain") else "a tree with uncommitted changes"
    block, top = arguments.levels[0], arguments.levels[-1]
    text = "\n\n".join([
        "Hand-off views\n==============",
        f"Generated by ``flow/handoff/manifest.py`` at the end of ``make handoff``, from commit {commit} "
        f"with {state}. The views lie in ``{arguments.views}/<level>/``, outside git.",
        table(rows),
        NOTES.format(top=top, block=block),
    ])
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"manifest: {len(rows) - 1} views of {', '.join(arguments.levels)} in {arguments.out}, commit {commit}, {state}")


if __name__ == "__main__":
    main()
