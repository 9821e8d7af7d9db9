"""Writes the manifest of the hand-off views: each file with its level, kind, corner or mode, size
and SHA-256, and the commit that the views were built from with the state of the tree. Every
expected view must be present, and no other file may stand beside them. A release manifest is
refused from a tree with uncommitted changes."""
import argparse
import hashlib
import os
import subprocess
import sys

NOTES = """\
Notes
-----

- The GDS is streamed from the final DEF with the kit's cell and memory layouts merged in, and
  at the top with the engine's GDS, and then filled (active, poly and every metal). The fill lies
  in the GDS alone, so the LEF, the netlists and the SPEF do not see it.
- The LEF is an abstract of the final database, with every pin on its layer, the supply pins
  (the engine's on TopMetal1, the top's on TopMetal2) and every occupied layer obstructed.
- Each Liberty view is written in a router session of its own, timed with the extracted wires
  and the built clock tree, from the func constraints without set_driving_cell and with scan_en
  free, so the scan arcs are included, and on the corner's SPEF. Delays are given without the 5%
  on-chip variation derate and timing checks with it, so the chip applies the same derate to cell and net delays only, as
  the SDC here does. The top's slow and fast views are compared with flat timing by the own
  check ``check-liberty``.
- The netlists are the final ones without fill cells. The top's file holds both ``{top}`` and
  ``{block}``, which it places four times.
- Each level has one SPEF per corner from its final stage, named by corner and RC: the router's
  extraction with the kit's nominal rules and each via at the technology LEF's resistance, with
  its capacitance unit scaled by 1.12 at slow (max RC), 1.0 at typical (nominal RC) and 0.88 at
  fast (min RC), as the sign-off command derives its corners. The Liberty views are timed on the
  same files. The engine's SPEF is read onto each engine instance of the top with
  ``read_spef -path``.
- Each SDC holds one mode's constraints as sign-off reads them, read on the routed database with
  its wires and written back with every value resolved. Port delays refer by ``-reference_pin``
  to the register clock pin nearest the mean clock arrival at the slow, typical and fast corners
  together. No file of the project or of the sign-off command is needed to read them, and
  ``check-handoff-sdc`` reads each one from the hand-off netlist alone.
"""


RC_NAMES = {"rcmax": "max RC", "rcnom": "nominal RC", "rcmin": "min RC"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class TreeError(Exception):
    pass


def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    except OSError as error:
        raise TreeError(f"git cannot run: {error}")
    if result.returncode != 0:
        raise TreeError(f"git {' '.join(arguments)}: {result.stderr.strip() or f'exit {result.returncode}'}")
    return result.stdout


def paths(count):
    return f"{count} path" if count == 1 else f"{count} paths"


# Untracked files count as changes too, since the build may read them.
def tree_state():
    commit = git("rev-parse", "HEAD").strip()
    date = git("log", "-1", "--format=%cs", commit).strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines() if line]
    return commit, date, changed


def describe_tree(commit, date, changed, release):
    text = f"from commit {commit[:7]} (``{commit}``, committed {date})"
    if not changed:
        text += " in a clean tree"
    else:
        listed = ", ".join(f"``{path}``" for path in changed[:10])
        more = f" and {len(changed) - 10} more" if len(changed) > 10 else ""
        text += f" in a tree with uncommitted changes to {paths(len(changed))} ({listed}{more})"
    if release:
        text += ". It is a release manifest, which is written only from a clean tree"
    return text


def expected_views(level, corners, modes):
    views = {
        f"{level}.gds": ("GDS", ""),
        f"{level}.lef": ("LEF", ""),
        f"{level}.v": ("netlist", ""),
    }
    for corner, name, rc in corners:
        views[f"{level}_{name}.lib"] = ("Liberty", corner)
        views[f"{level}_{name}_{rc}.spef"] = ("SPEF", f"{corner}, {RC_NAMES[rc]}")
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
    parser.add_argument("--views", help="folder with one subfolder for each level")
    parser.add_argument("--levels", nargs="+", help="the block first, then the top")
    parser.add_argument("--corner", action="append", help="role=name:rc, such as slow=slow_1p08V_125C:rcmax")
    parser.add_argument("--modes", nargs="+")
    parser.add_argument("--out")
    parser.add_argument("--release", action="store_true", help="refuse a tree with uncommitted changes")
    parser.add_argument("--tree-only", action="store_true", help="judge the tree alone and write nothing")
    arguments = parser.parse_args()

    # TREE
    try:
        commit, date, changed = tree_state()
    except TreeError as error:
        print(f"manifest: cannot tell the commit and the state of the tree: {error}", file=sys.stderr)
        sys.exit(1)
    if arguments.release and changed:
        print(f"manifest: a release manifest needs a clean tree, and commit {commit[:7]} has uncommitted "
              f"changes to {paths(len(changed))}:", file=sys.stderr)
        for path in changed:
            print(f"manifest:   {path}", file=sys.stderr)
        sys.exit(1)
    if arguments.tree_only:
        print(f"manifest: commit {commit[:7]}, {'a clean tree' if not changed else 'uncommitted changes'}")
        return
    missing = [f"--{name}" for name in ("views", "levels", "corner", "modes", "out") if not getattr(arguments, name)]
    if missing:
        parser.error(f"{', '.join(missing)} needed unless --tree-only is given")
    corners = []
    for entry in arguments.corner:
        role, _, rest = entry.partition("=")
        name, _, rc = rest.partition(":")
        if not (role and name and rc in RC_NAMES):
            parser.error(f"--corner {entry}: give role=name:rc, rc one of {', '.join(RC_NAMES)}")
        corners.append((role, name, rc))

    # VIEWS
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

    # MANIFEST
    block, top = arguments.levels[0], arguments.levels[-1]
    text = "\n\n".join([
        "Hand-off views\n==============",
        f"Generated by ``flow/handoff/manifest.py`` at the end of ``make handoff``, "
        f"{describe_tree(commit, date, changed, arguments.release)}. "
        f"The views lie in ``{arguments.views}/<level>/``, outside git.",
        table(rows),
        NOTES.format(top=top, block=block),
    ])
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write(text)
    state = "a clean tree" if not changed else f"uncommitted changes to {paths(len(changed))}"
    kind = "release manifest" if arguments.release else "manifest"
    print(f"manifest: {len(rows) - 1} views of {', '.join(arguments.levels)} in {arguments.out}, {kind} of "
          f"commit {commit[:7]}, {state}")


if __name__ == "__main__":
    main()
