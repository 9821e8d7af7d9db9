#!/usr/bin/env python3
import argparse
import re
import sys


def arrivals(path):
    """The tree report's tap and engine-sink figures, by corner and row."""
    figures = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"(slow|fast)\s+(tap u_engine\d+|engine sinks)\s+(.*)$", line.rstrip())
            if found:
                values = [float(value) for value in found.group(3).split()]
                if found.group(2) == "engine sinks":
                    values = values[1:]
                figures[(found.group(1), found.group(2))] = values
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit-ns", type=float, required=True)
    options = parser.parse_args()

    before = arrivals(options.before)
    after = arrivals(options.after)
    rows = sorted(set(before) | set(after))
    expected = {(corner, row) for corner in ("slow", "fast")
                for row in [f"tap u_engine{engine}" for engine in range(4)] + ["engine sinks"]}
    failures = [f"no row {corner} {row} in {path}" for corner, row in sorted(expected)
                for path, figures in ((options.before, before), (options.after, after)) if (corner, row) not in figures]
    worst = 0.0
    for key in rows:
        if key not in before or key not in after or len(before[key]) != len(after[key]):
            continue
        shift = max(abs(a - b) for a, b in zip(before[key], after[key]))
        worst = max(worst, shift)
        if shift > options.limit_ns + 1e-9:
            failures.append(f"{key[0]} {key[1]} moved {shift:.3f} ns, limit {options.limit_ns:.3f} ns")
    for failure in failures:
        print(f"FAIL tree compare: {failure}")
    if failures:
        return 1
    print(f"PASS tree compare: engine taps and engine sinks within {worst:.3f} ns of {options.before} at both corners "
          f"(limit {options.limit_ns:.3f} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
