#!/usr/bin/env python3
import argparse
import difflib
import sys
import tomllib
from pathlib import Path


class EditError(Exception):
    pass


def edit_line(lines, edit):
    found = [number for number, text in enumerate(lines) if edit["line"] in text]
    if not found:
        raise EditError(f"{edit['file']} has no line with '{edit['line']}'")
    if len(found) > 1:
        places = ", ".join(str(number + 1) for number in found)
        raise EditError(f"{edit['file']} has '{edit['line']}' on {len(found)} lines ({places})")
    number = found[0]
    text = lines[number]
    where = f"{edit['file']}:{number + 1}"
    if text.count(edit["released"]) == 1:
        lines[number] = text.replace(edit["released"], edit["eco"])
        return number
    if edit["eco"] in text:
        raise EditError(f"{where} is patched already, it reads '{edit['eco']}'")
    raise EditError(f"{where} does not read as released, '{edit['released']}' once: {text.strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", help="tree of the released sources")
    parser.add_argument("edits", help="the ECO's edits, TOML")
    parser.add_argument("out", help="folder for the patches")
    args = parser.parse_args()
    with open(args.edits, "rb") as source:
        edits = tomllib.load(source)["edit"]

    # EDITS
    # Each file is read once and takes all of its edits, so that two edits of one line are caught.
    released = {}
    edited = {}
    patches = {}
    failed = 0
    for edit in edits:
        name = edit["file"]
        if name not in released:
            text = (Path(args.root) / name).read_text()
            if not text.endswith("\n"):
                sys.exit(f"FAIL derive_patches: {name} does not end with a line break")
            released[name] = text.splitlines(keepends=True)
            edited[name] = list(released[name])
        try:
            number = edit_line(edited[name], edit)
        except EditError as error:
            print(f"FAIL derive_patches: {error}")
            failed += 1
            continue
        patches.setdefault(edit["patch"], [])
        if name not in patches[edit["patch"]]:
            patches[edit["patch"]].append(name)
        print(f"{name}:{number + 1}: '{edit['released']}' becomes '{edit['eco']}'")
    if failed:
        return 1

    # PATCHES
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for patch, names in patches.items():
        with open(out / f"{patch}.patch", "w") as target:
            for name in names:
                target.writelines(difflib.unified_diff(released[name], edited[name], f"a/{name}", f"b/{name}"))
        print(f"PASS derive_patches: {out / patch}.patch, {len(names)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
