#!/usr/bin/env python3
import argparse
import sys

from def_nets import net_entries, read_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="DEF with the changed nets unrouted")
    parser.add_argument("routed", help="DEF of the scratch route")
    parser.add_argument("target")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    options.net = read_nets(options.nets)

    with open(options.edited) as source:
        edited = source.read()
    with open(options.routed) as source:
        routed = source.read()
    edited_nets, section = net_entries(edited)
    routed_nets, _ = net_entries(routed)

    body = section.group(2)
    for name in options.net:
        if name not in edited_nets or name not in routed_nets:
            sys.exit(f"splice: net {name} is missing")
        if "ROUTED" not in routed_nets[name]:
            sys.exit(f"splice: net {name} has no wiring in {options.routed}")
        if "ROUTED" in edited_nets[name]:
            sys.exit(f"splice: net {name} still has wiring in {options.edited}")
        body = body.replace(edited_nets[name], routed_nets[name], 1)
    spliced = edited[:section.start(2)] + body + edited[section.end(2):]
    with open(options.target, "w") as target:
        target.write(spliced)

    lines = [f"spliced {len(options.net)} nets: {' '.join(options.net)}",
             f"every other net of {len(edited_nets)} keeps the wiring of {options.edited}"]
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(f"splice: {line}" for line in lines[:2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
