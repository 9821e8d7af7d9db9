#!/usr/bin/env python3
import re
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_except.py CONFIG EDIT_REPORT")
    config, report = sys.argv[1:]
    with open(config, "rb") as source:
        frozen = tomllib.load(source).get("frozen", {})
    listed = set(frozen.get("except", []))
    changed = set()
    with open(report) as source:
        for line in source:
            found = re.match(r"(cells changed|nets rerouted): (.*)", line)
            if found:
                changed.update(name.replace("\\", "") for name in found.group(2).split())
    if not changed:
        sys.exit(f"eco_except: no changed cell or net in {report}")

    # The configuration's except list must name exactly what the ECO changed, or [frozen] would
    # let another change pass or fail on this one.
    missing = sorted(changed - listed)
    extra = sorted(listed - changed)
    for name in missing:
        print(f"FAIL eco_except: {name} changed, not in [frozen] except of {config}")
    for name in extra:
        print(f"FAIL eco_except: {name} is in [frozen] except of {config}, not changed")
    if missing or extra:
        return 1
    print(f"PASS eco_except: [frozen] except names the {len(changed)} changed cells and nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
