#!/usr/bin/env python3
"""Writes the engine's design description with the top's bench in place of the engine's own.

The sign-off command then simulates the engine where it stands, as one instance of the top, and
its power check takes that instance's activity in the top's workload. The engine's RTL, clocks,
macros and flow stay those of the engine's own description; the bench's files are the top's
other RTL and the top's bench, as the sign-off command wants for a block tested in its top.
"""
import argparse
import json
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--engine", required=True, help="the engine's design description")
    parser.add_argument("--top", required=True, help="the top's design description")
    parser.add_argument("--instance", required=True, help="the engine instance, such as u_engine0")
    parser.add_argument("--test", required=True, help="the bench's plusargs, such as '+test=workload +seed=1'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.engine) as handle:
        engine = json.load(handle)
    with open(args.top) as handle:
        top = json.load(handle)
    bench = top.get("bench")
    if not bench or "top" not in bench or "files" not in bench:
        sys.exit(f"engine in top: {args.top} has no bench with a top and files")
    instance = re.compile(rf"\b{re.escape(engine['top'])}\s+{re.escape(args.instance)}\s*\(")
    if not any(instance.search(read(name)) for name in top["files"]):
        sys.exit(f"engine in top: no instance {args.instance} of {engine['top']} in the top's RTL")
    rest = [name for name in top["files"] if name not in engine["files"]]
    if not rest:
        sys.exit("engine in top: the top's RTL adds no file to the engine's")

    engine["bench"] = {
        "top": bench["top"],
        "files": rest + bench["files"],
        "inc": bench.get("inc", []),
        "data": bench.get("data", []),
        "seconds": bench.get("seconds", 40),
        "instance": f"dut.{args.instance}",
        "plusargs": [args.test],
        "timescale": bench.get("timescale", "1ns/1ps"),
        "defines": bench.get("defines", []),
    }
    with open(args.out, "w") as handle:
        json.dump(engine, handle, indent=2)
        handle.write("\n")
    print(f"engine in top: {args.out}, bench {bench['top']} at dut.{args.instance}, {args.test}")


if __name__ == "__main__":
    main()
